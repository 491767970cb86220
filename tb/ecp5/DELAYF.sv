`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */

// The tap delay of 25 ps is an assumed figure. Every edge is scheduled in its
// own process, because Verilator's intra-assignment delay drops edges that
// follow each other more closely than the delay (above 66 taps at 600 Mb/s).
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

  task automatic pass_edge(input logic value, input realtime edge_delay);
    fork
      begin
        #(edge_delay);
        delayed <= value;
      end
    join_none
  endtask

  always @(A)
    pass_edge(A, taps * TAP_NS);

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == 127);

endmodule
/* verilator lint_restore */
