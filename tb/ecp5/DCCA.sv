`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // CE takes effect while CLKI is low
  reg enabled = 1'b1;

  always @(negedge CLKI)
    enabled <= (CE !== 1'b0);

  assign CLKO = CLKI & enabled;

endmodule
/* verilator lint_restore */
