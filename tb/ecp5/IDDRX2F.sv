`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // Bits are taken on both ECLK edges. SCLK rises with an ECLK rising edge, and
  // the four bits taken from the previous SCLK rising edge up to the last falling
  // ECLK edge before this one appear on Q0 (earliest) to Q3 at this SCLK edge.
  // The word is closed on the falling ECLK edge at which SCLK is low, because
  // SCLK is stable there and the result does not depend on event order.
  // ALIGNWD is not modelled here (word slip is done in CLKDIVF).
  reg [3:0] shift = 4'b0000;
  reg [3:0] word = 4'b0000;

  initial {Q3, Q2, Q1, Q0} = 4'b0000;

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST === 1'b1) begin
      shift <= 4'b0000;
      word <= 4'b0000;
    end else begin
      shift <= {D, shift[3:1]};
      if (ECLK === 1'b0 && SCLK === 1'b0)
        word <= {D, shift[3:1]};
    end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      {Q3, Q2, Q1, Q0} <= 4'b0000;
    else
      {Q3, Q2, Q1, Q0} <= word;

endmodule
/* verilator lint_restore */
