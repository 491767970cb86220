`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      RST,
  input      D0,
  input      D1,
  output reg Q
);

  // D0 and D1 are taken at a rising SCLK edge. Q drives D0 from that edge and
  // D1 from the falling edge that follows.
  reg second = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK === 1'b1) begin
      Q <= D0;
      second <= D1;
    end else
      Q <= second;

endmodule
/* verilator lint_restore */
