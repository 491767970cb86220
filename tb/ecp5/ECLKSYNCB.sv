`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP takes effect while ECLKI is low, so ECLKO never gives a short pulse
  reg stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & ~stopped;

endmodule
/* verilator lint_restore */
