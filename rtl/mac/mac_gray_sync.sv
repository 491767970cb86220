module mac_gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  input  logic             check,
  output logic [WIDTH-1:0] bin
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] bin_next;

  // no reset: the pointer is only cleared while this side ignores it
  cdc_sync #(.WIDTH(WIDTH)) sync (.clk(clk), .rst(1'b0), .d(gray), .q(gray_sync));

  // Each bit is its own parity tree rather than a chain, which takes one LUT
  // level off the receive side of the frame FIFO.
  always_comb
    for (int i = 0; i < WIDTH; i++)
      bin_next[i] = ^(gray_sync >> i);

  always_ff @(posedge clk)
    bin <= bin_next;

`ifndef SYNTHESIS
  // one gray step per destination cycle at most
  logic [WIDTH-1:0] last_gray;
  logic [WIDTH-1:0] last_bin;
  logic             last_check;
  logic [WIDTH-1:0] step_bin;

  assign step_bin = last_bin + 1'b1;

  always_ff @(posedge clk) begin
    last_gray  <= gray_sync;
    last_bin   <= bin_next;
    last_check <= check;
    if (check && last_check && (^last_gray) !== 1'bx &&
        gray_sync != last_gray && gray_sync != (step_bin ^ (step_bin >> 1)))
      $fatal(1, "%m: gray pointer moved from %h to %h in one cycle", last_gray, gray_sync);
  end
`endif

endmodule
