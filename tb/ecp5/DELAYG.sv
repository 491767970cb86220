`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // 25 ps per tap is an assumed figure, and modes other than "USER_DEFINED"
  // give zero delay
  localparam real TAP_NS = 0.025;
  localparam int  TAPS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  reg delayed = 1'b0;

  // one process per edge, as in DELAYF
  task automatic pass_edge(input logic value);
    fork
      begin
        #(TAPS * TAP_NS);
        delayed <= value;
      end
    join_none
  endtask

  always @(A)
    pass_edge(A);

  assign Z = delayed;

endmodule
/* verilator lint_restore */
