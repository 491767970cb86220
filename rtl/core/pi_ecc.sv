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
  // The corrected flag is a table of the 256 syndromes, because the OR over the 64
  // column matches maps four LUT levels deeper than the 8-input function it stands
  // for. The table is read with a shift, since an indexed read becomes a ROM whose
  // address register Yosys moves behind the table, into the syndrome stage.
  function automatic logic [255:0] correctable_syndromes();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 256; s++) begin
      logic match;
      match = $countones(8'(s)) == 1;
      for (int i = 0; i < 64; i++)
        if (8'(s) == ECC_COLUMN[i])
          match = 1'b1;
      table_bits[s] = (^8'(s)) && match;
    end
    return table_bits;
  endfunction

  localparam logic [255:0] CORRECTABLE = correctable_syndromes();

  logic [63:0] flip;

  always_comb
    for (int i = 0; i < 64; i++)
      flip[i] = syndrome == ECC_COLUMN[i];

  assign data          = code ^ flip;
  assign corrected     = 1'(CORRECTABLE >> syndrome);
  assign uncorrectable = syndrome != 8'h00 && !corrected;

endmodule
