`timescale 1ns/1ps

// ECP5 four-input LUT for the four-state run of the elaborated design. The netlist runs take
// the installed library's model instead.
`ifndef NETLIST
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);

  assign Z = INIT[{D, C, B, A}];

endmodule
`endif
