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

  // Run flags, registered so that the synchronized flags reach no logic of
  // the user in the same cycle. They take the request and acknowledgement
  // registers of their own side as they will be after this edge, and the
  // other side's flags one cycle late, which acts as one more synchronizer
  // stage for them.
  always_ff @(posedge wclk or posedge wrst)
    if (wrst) w_run <= 1'b0;
    else      w_run <= !w_request && !r_request_seen && !r_acknowledge_seen;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) r_run <= 1'b0;
    else      r_run <= !r_request && !w_request_seen && !w_acknowledge_seen;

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
  // Both outcomes of this cycle's write are compared against the read pointer
  // seen now, and the write picks one in the next cycle. The pointer seen
  // can be a cycle old, which errs towards full.
  logic full;
  logic full_after_write;
  logic full_after_hold;
  logic wrote;
  logic write;
  logic [ADDR_BITS:0] w_binary_next;

  assign w_binary_next = w_binary + 1'b1;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      full_after_write <= 1'b0;
      full_after_hold  <= 1'b0;
      wrote            <= 1'b0;
    end else begin
      full_after_write <= w_binary_next == (r_binary_seen ^ (ADDR_BITS + 1)'(DEPTH));
      full_after_hold  <= w_binary == (r_binary_seen ^ (ADDR_BITS + 1)'(DEPTH));
      wrote            <= write;
    end

  assign full    = wrote ? full_after_write : full_after_hold;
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
          w_binary <= w_binary_next;
          w_gray <= to_gray(w_binary_next);
        end
      end
    end

  always_ff @(posedge wclk)
    if (write)
      memory[w_binary[ADDR_BITS-1:0]] <= w_data;

  // read side, one output register
  // empty is registered the same way as full
  logic empty;
  logic empty_after_load;
  logic empty_after_hold;
  logic took;
  logic load;
  logic loaded;
  logic [ADDR_BITS:0] r_binary_next;

  assign r_binary_next = r_binary + 1'b1;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      empty_after_load <= 1'b1;
      empty_after_hold <= 1'b1;
      took             <= 1'b0;
    end else begin
      empty_after_load <= r_binary_next == w_binary_seen;
      empty_after_hold <= r_binary == w_binary_seen;
      took             <= load;
    end

  assign empty = took ? empty_after_load : empty_after_hold;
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
          r_binary <= r_binary_next;
          r_gray <= to_gray(r_binary_next);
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
  // than the other side moved in the six cycles before. That is one Gray step
  // per destination cycle when the source moves at most once per destination
  // cycle. A pointer cleared while the other side runs, or a multi-bit change
  // caught half way, shows up as a backward step or a step too far. The view
  // reaches the logic through the full and empty registers, so each step is
  // checked one cycle after it is seen, against the run flag of that cycle.
  int unsigned writes;
  int unsigned reads;
  int unsigned writes_seen [7];
  int unsigned reads_seen [7];
  logic [ADDR_BITS:0] w_binary_last, r_binary_last;
  logic [ADDR_BITS:0] w_binary_before, r_binary_before;

  initial begin
    writes = 0;
    reads = 0;
    for (int i = 0; i < 7; i++) begin
      writes_seen[i] = 0;
      reads_seen[i] = 0;
    end
  end

  always @(posedge wclk) if (write) writes <= writes + 1;
  always @(posedge rclk) if (load) reads <= reads + 1;

  always @(posedge rclk) begin : check_write_view
    logic [ADDR_BITS:0] step;
    step = w_binary_last - w_binary_before;
    if (r_run && 32'(step) > writes_seen[0] - writes_seen[6])
      $error("%m: write pointer view stepped from %0d to %0d", w_binary_before, w_binary_last);
    w_binary_before <= w_binary_last;
    w_binary_last <= w_binary_seen;
    for (int i = 6; i > 0; i--)
      writes_seen[i] <= writes_seen[i - 1];
    writes_seen[0] <= writes;
  end

  always @(posedge wclk) begin : check_read_view
    logic [ADDR_BITS:0] step;
    step = r_binary_last - r_binary_before;
    if (w_run && 32'(step) > reads_seen[0] - reads_seen[6])
      $error("%m: read pointer view stepped from %0d to %0d", r_binary_before, r_binary_last);
    r_binary_before <= r_binary_last;
    r_binary_last <= r_binary_seen;
    for (int i = 6; i > 0; i--)
      reads_seen[i] <= reads_seen[i - 1];
    reads_seen[0] <= reads;
  end

`endif

endmodule
