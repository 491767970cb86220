module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,
  input  logic             rclk,
  input  logic             rrst,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_ready
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // Flush handshake. A reset sets the side's request and clears its pointers
  // at once. The other side sees the request before the cleared pointer,
  // because flags pass two synchronizer stages and pointers three, and it
  // stops, clears its own pointers and acknowledges. A side in reset always
  // shows an acknowledgement (held), so a side whose clock is stopped never
  // holds up the other side's flush. Each side runs only when neither side
  // shows a request or an acknowledgement.
  logic w_request, w_acknowledge, w_acknowledge_out;
  logic r_request, r_acknowledge, r_acknowledge_out;
  logic r_request_seen, r_acknowledge_seen;
  logic w_request_seen, w_acknowledge_seen;
  logic w_run, r_run;

  logic w_held, r_held;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) w_held <= 1'b1;
    else      w_held <= 1'b0;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) r_held <= 1'b1;
    else      r_held <= 1'b0;

  assign w_acknowledge_out = w_acknowledge || w_held;
  assign r_acknowledge_out = r_acknowledge || r_held;

  cdc_sync #(.WIDTH(2)) sync_r_flags (
    .clk(wclk), .rst(wrst),
    .d({r_request, r_acknowledge_out}), .q({r_request_seen, r_acknowledge_seen})
  );

  cdc_sync #(.WIDTH(2)) sync_w_flags (
    .clk(rclk), .rst(rrst),
    .d({w_request, w_acknowledge_out}), .q({w_request_seen, w_acknowledge_seen})
  );

  assign w_run = !w_request && !w_acknowledge && !r_request_seen && !r_acknowledge_seen;
  assign r_run = !r_request && !r_acknowledge && !w_request_seen && !w_acknowledge_seen;

  // pointers across
  logic [ADDR_BITS:0] w_binary, w_gray, r_binary, r_gray;
  logic [ADDR_BITS:0] w_gray_seen, r_gray_seen;
  logic [ADDR_BITS:0] w_binary_seen, r_binary_seen;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) sync_w_gray (
    .clk(rclk), .rst(rrst), .d(w_gray), .q(w_gray_seen)
  );

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) sync_r_gray (
    .clk(wclk), .rst(wrst), .d(r_gray), .q(r_gray_seen)
  );

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) w_binary_seen <= '0;
    else      w_binary_seen <= to_binary(w_gray_seen);

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) r_binary_seen <= '0;
    else      r_binary_seen <= to_binary(r_gray_seen);

  // write side
  logic full;
  logic write;

  assign full = (w_binary[ADDR_BITS] != r_binary_seen[ADDR_BITS]) &&
                (w_binary[ADDR_BITS-1:0] == r_binary_seen[ADDR_BITS-1:0]);
  assign w_ready = w_run && !full;
  assign write = w_valid && w_ready;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      w_request <= 1'b1;
      w_acknowledge <= 1'b0;
      w_binary <= '0;
      w_gray <= '0;
    end else begin
      if (w_request && r_acknowledge_seen)
        w_request <= 1'b0;

      if (r_request_seen && !w_acknowledge) begin
        w_acknowledge <= 1'b1;
        w_binary <= '0;
        w_gray <= '0;
      end else begin
        if (!r_request_seen)
          w_acknowledge <= 1'b0;
        if (write) begin
          w_binary <= w_binary + 1'b1;
          w_gray <= to_gray(w_binary + 1'b1);
        end
      end
    end

  always_ff @(posedge wclk)
    if (write)
      memory[w_binary[ADDR_BITS-1:0]] <= w_data;

  // read side, one output register
  logic empty;
  logic load;
  logic loaded;

  assign empty = (r_binary == w_binary_seen);
  assign r_valid = loaded && r_run;
  assign load = r_run && !empty && (!loaded || r_ready);

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      r_request <= 1'b1;
      r_acknowledge <= 1'b0;
      r_binary <= '0;
      r_gray <= '0;
      loaded <= 1'b0;
    end else begin
      if (r_request && w_acknowledge_seen)
        r_request <= 1'b0;

      if (w_request_seen && !r_acknowledge) begin
        r_acknowledge <= 1'b1;
        r_binary <= '0;
        r_gray <= '0;
        loaded <= 1'b0;
      end else begin
        if (!w_request_seen)
          r_acknowledge <= 1'b0;
        if (load) begin
          r_binary <= r_binary + 1'b1;
          r_gray <= to_gray(r_binary + 1'b1);
          loaded <= 1'b1;
        end else if (r_valid && r_ready)
          loaded <= 1'b0;
      end
    end

  always_ff @(posedge rclk)
    if (load)
      r_data <= memory[r_binary[ADDR_BITS-1:0]];

`ifndef SYNTHESIS
  // The pointer view that the logic uses may only step forward, by no more
  // than the other side moved in the last six cycles. That is one Gray step
  // per destination cycle when the source moves at most once per destination
  // cycle. A pointer cleared while the other side runs, or a multi-bit change
  // caught half way, shows up as a backward step or a step too far.
  int unsigned writes;
  int unsigned reads;
  int unsigned writes_seen [6];
  int unsigned reads_seen [6];
  logic [ADDR_BITS:0] w_binary_last, r_binary_last;

  initial begin
    writes = 0;
    reads = 0;
    for (int i = 0; i < 6; i++) begin
      writes_seen[i] = 0;
      reads_seen[i] = 0;
    end
  end

  always @(posedge wclk) if (write) writes <= writes + 1;
  always @(posedge rclk) if (load) reads <= reads + 1;

  always @(posedge rclk) begin : check_write_view
    logic [ADDR_BITS:0] step;
    step = w_binary_seen - w_binary_last;
    if (r_run && 32'(step) > writes - writes_seen[5])
      $error("%m: write pointer view stepped from %0d to %0d", w_binary_last, w_binary_seen);
    w_binary_last <= w_binary_seen;
    for (int i = 5; i > 0; i--)
      writes_seen[i] <= writes_seen[i - 1];
    writes_seen[0] <= writes;
  end

  always @(posedge wclk) begin : check_read_view
    logic [ADDR_BITS:0] step;
    step = r_binary_seen - r_binary_last;
    if (w_run && 32'(step) > reads - reads_seen[5])
      $error("%m: read pointer view stepped from %0d to %0d", r_binary_last, r_binary_seen);
    r_binary_last <= r_binary_seen;
    for (int i = 5; i > 0; i--)
      reads_seen[i] <= reads_seen[i - 1];
    reads_seen[0] <= reads;
  end

`endif

endmodule
