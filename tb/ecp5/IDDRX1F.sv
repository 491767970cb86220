`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  // Q0 holds the bit taken at a rising SCLK edge and Q1 the bit of the falling
  // edge after it. Both appear together at the next rising edge.
  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
      rise_bit <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST === 1'b1)
      fall_bit <= 1'b0;
    else
      fall_bit <= D;

endmodule
/* verilator lint_restore */
