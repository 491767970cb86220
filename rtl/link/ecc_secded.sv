/* verilator lint_off DECLFILENAME */
package ecc_secded_pkg;

  // hsiao (72,64) check matrix, one 8-bit column per data bit
  // check bit r is the parity of every data bit whose column has bit r set
  localparam logic [7:0] ECC_COLUMN [64] = '{
    8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0D, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'hA1, 8'hC1, 8'h0E, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1A, 8'h2A, 8'h4A, 8'h8A, 8'h32, 8'h52,
    8'h92, 8'h62, 8'hA2, 8'hC2, 8'h1C, 8'h2C, 8'h4C, 8'h8C,
    8'h34, 8'h54, 8'h94, 8'h64, 8'hA4, 8'hC4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'hA8, 8'hC8, 8'h70, 8'hB0, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i]) check = check ^ ECC_COLUMN[i];
    return check;
  endfunction

endpackage

module ecc_encode
  import ecc_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [71:0] code
);

  assign code = {ecc_check(data), data};

endmodule

// check bits over two cycles, each of their two parts from at most 16 data bits
module ecc_check_staged
  import ecc_secded_pkg::*;
(
  input  logic        clk_link_rx,
  input  logic [63:0] data,
  output logic [7:0]  check
);

  logic [1:0][7:0] part;

  always_ff @(posedge clk_link_rx) begin
    for (int h = 0; h < 2; h++)
      part[h] <= ecc_check(data & (64'h5555555555555555 << h));
    check <= part[0] ^ part[1];
  end

endmodule

module ecc_decode
  import ecc_secded_pkg::*;
(
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        odd;

  assign syndrome = ecc_check(code[63:0]) ^ code[71:64];
  assign odd = ^syndrome;

  always_comb
    for (int i = 0; i < 64; i++)
      flip[i] = (syndrome == ECC_COLUMN[i]);

  // single check-bit errors have odd weight and match no data column
  assign data = code[63:0] ^ flip;
  assign corrected = odd && ((|flip) || ($countones(syndrome) == 1));
  assign uncorrectable = (syndrome != 8'h00) && !corrected;

endmodule
