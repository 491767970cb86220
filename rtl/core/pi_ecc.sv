module pi_ecc
  import ecc_secded_pkg::*;
(
  input  logic [63:0] code,
  input  logic [7:0]  syndrome,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same decision as ecc_decode, but from a syndrome registered one stage earlier.
  // The single-stage decoder is about nine LUT levels deep, too slow for the engine.
  logic [63:0] flip;
  logic        odd;

  always_comb
    for (int i = 0; i < 64; i++)
      flip[i] = syndrome == ECC_COLUMN[i];

  assign odd           = ^syndrome;
  assign data          = code ^ flip;
  assign corrected     = odd && ((|flip) || ($countones(syndrome) == 1));
  assign uncorrectable = syndrome != 8'h00 && !corrected;

endmodule
