module cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  // source side
  // The request toggle has an initial value and no reset, so a source reset
  // never starts a transfer. A transfer already started still completes.
  /* verilator lint_off PROCASSINIT */
  logic request = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_seen;

  cdc_sync #(.WIDTH(1)) sync_acknowledge (
    .clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_seen)
  );

  assign src_ready = !src_rst && (request == acknowledge_seen);

  always_ff @(posedge src_clk)
    if (src_valid && src_ready) begin
      held <= src_data;
      request <= ~request;
    end

  // destination side
  logic       request_seen;
  logic [1:0] settle;

  cdc_sync #(.WIDTH(1)) sync_request (
    .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_seen)
  );

  // a request that arrives while the destination settles after reset is
  // acknowledged without delivery
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      settle <= '0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
        acknowledge <= request_seen;
      end else if (request_seen != acknowledge) begin
        acknowledge <= request_seen;
        dst_data <= held;
        dst_valid <= 1'b1;
      end
    end

endmodule
