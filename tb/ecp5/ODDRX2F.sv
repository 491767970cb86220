`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  // D3..D0 are taken at a rising SCLK edge. Q sends D0, D1, D2 and D3 on the four
  // ECLK edges that start with the next rising SCLK edge, one SCLK cycle later.
  // The word is loaded on the falling ECLK edge at which SCLK is low, where SCLK
  // is stable.
  reg [3:0] hold = 4'b0000;
  reg [3:0] serial = 4'b0000;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      hold <= 4'b0000;
    else
      hold <= {D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST === 1'b1) begin
      serial <= 4'b0000;
      Q <= 1'b0;
    end else begin
      Q <= serial[0];
      serial <= (ECLK === 1'b0 && SCLK === 1'b0) ? hold : {1'b0, serial[3:1]};
    end

endmodule
/* verilator lint_restore */
