`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  // Only DIV "2.0" is modelled. A rising ALIGNWD, taken at a rising CLKI edge,
  // holds CDIVX for one extra CLKI cycle, which slips the x2 gearing word by
  // two bits.
  reg align_seen = 1'b0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0")
      $fatal(1, "%m: DIV %0s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST)
    if (RST === 1'b1) begin
      CDIVX <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= (ALIGNWD === 1'b1);
      if (!((ALIGNWD === 1'b1) && !align_seen))
        CDIVX <= ~CDIVX;
    end

endmodule
/* verilator lint_restore */
