// LUT4 is not in the black-box cell list that the flow reads
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = '0) (input logic A, B, C, D, output logic Z);
endmodule

module hold_top (
  input  logic osc_clk,
  output logic data_out
);

  // clk_core is osc_clk through eight LUTs, so it reaches its flops well after osc_clk does
  logic [7:0] chain;
  logic       clk_core;

  assign chain[0] = osc_clk;
  for (genvar i = 0; i < 7; i++) begin : g_delay
    LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
  end
  LUT4 #(.INIT(16'hAAAA)) last (.A(chain[7]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_core));

  // launch on osc_clk, capture on the late clock
  logic [1:0] launch;
  logic [1:0] capture;

  always_ff @(posedge osc_clk) launch <= {launch[0], ~launch[1]};
  always_ff @(posedge clk_core) capture <= {capture[0], launch[1]};

  assign data_out = capture[1];

endmodule
