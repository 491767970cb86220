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

  // The testbench clocks have no insertion delay, so the 39 taps that nextpnr-ecp5 sets for
  // SCLK_CENTERED, which balance a clock on its PCLKT route, are left out and only the taps
  // above them delay the data. 25 ps per tap is an assumed figure.
  localparam real TAP_NS = 0.025;
  localparam int  CENTERED_TAPS = 39;
  localparam int  SETTING = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : CENTERED_TAPS;
  localparam int  TAPS = (SETTING > CENTERED_TAPS) ? SETTING - CENTERED_TAPS : 0;

  initial
    if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_CENTERED")
      $fatal(1, "DELAYG %m: DEL_MODE %s is not modelled", DEL_MODE);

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
