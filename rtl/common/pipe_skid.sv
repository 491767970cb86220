module pipe_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Two entries, so in_ready and out_valid come straight from flip-flops and a
  // sender placed far away sees no logic of the receiver. Instantiate it at the
  // receiving end.
  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             push;

  assign in_ready = !spare_valid && !rst;
  assign push     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push)
      spare_valid <= 1'b1;

    // data loads without looking at in_valid, the flags say what counts
    if (!out_valid || out_ready)
      out_data <= spare_valid ? spare : in_data;
    // The spare follows the input while it is empty, so its enable does not
    // wait for out_ready. With out_ready in it, that enable spread over the
    // slice's width and took up to 4.5 ns beyond the receiver's logic.
    if (!spare_valid)
      spare <= in_data;
  end

endmodule
