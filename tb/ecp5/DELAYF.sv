`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // The tap delay of 25 ps is an assumed figure. Only DEL_MODE "USER_DEFINED"
  // is modelled, every other mode starts at zero taps. LOADN low loads
  // DEL_VALUE, a rising MOVE adds one tap (DIRECTION low) or removes one
  // (DIRECTION high), and CFLAG is high when the next move would pass the end
  // of the 128-tap line.
  localparam real TAP_NS = 0.025;
  localparam int  START_TAPS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  integer taps = START_TAPS;
  reg     delayed = 1'b0;

  always @(negedge LOADN or posedge MOVE)
    if (LOADN === 1'b0)
      taps <= START_TAPS;
    else if (DIRECTION === 1'b1) begin
      if (taps > 0) taps <= taps - 1;
    end else begin
      if (taps < 127) taps <= taps + 1;
    end

  always @(A)
    delayed <= #(taps * TAP_NS) A;

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == 127);

endmodule
/* verilator lint_restore */
