`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int WIDTH = 32;
  localparam int ADDR_BITS = 4;

  real w_period = 6.4;
  real r_period = 11.43;
  int  seed = 1;

  // same random sequence in both simulators
  int unsigned random_state = 1;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + (random_state >> 8) % (high - low + 1);
  endfunction

  // clocks, each can be stopped
  logic wclk = 1'b0, rclk = 1'b0;
  logic wclk_on = 1'b1, rclk_on = 1'b1;
  logic wrst = 1'b0, rrst = 1'b0;

  // power-on reset as an edge, because Verilator gives no event for an
  // initial value
  initial begin
    #0.5;
    wrst = 1'b1;
    rrst = 1'b1;
  end

  initial begin
    void'($value$plusargs("w_period=%f", w_period));
    void'($value$plusargs("r_period=%f", r_period));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    $display("w_period %0.3f ns, r_period %0.3f ns, seed %0d", w_period, r_period, seed);
  end

  initial forever begin
    #(w_period / 2.0);
    if (wclk_on) wclk = ~wclk;
  end

  initial begin
    #(r_period * 0.37);
    forever begin
      #(r_period / 2.0);
      if (rclk_on) rclk = ~rclk;
    end
  end

  // dut
  logic             w_valid, w_ready, r_valid, r_ready;
  logic [WIDTH-1:0] w_data, r_data;

  cdc_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (
    .wclk, .wrst, .w_valid, .w_data, .w_ready,
    .rclk, .rrst, .r_valid, .r_data, .r_ready
  );

  // writer with random stalls
  int unsigned written = 0;
  realtime     write_time [8192];
  int          w_stall = 30;
  int          r_stall = 30;

  function automatic logic [WIDTH-1:0] pattern(input int unsigned number);
    return {number[15:0], number[15:0] ^ 16'hA5C3};
  endfunction

  always @(posedge wclk or posedge wrst)
    if (wrst) begin
      w_valid <= 1'b0;
      w_data <= '0;
    end else begin
      if (w_valid && w_ready) begin
        write_time[written % 8192] = $realtime;
        written = written + 1;
      end
      if (!w_valid || w_ready) begin
        w_valid <= (pick(0, 99) >= w_stall);
        w_data <= pattern(written);
      end
    end

  // reader with random stalls and checks
  int unsigned received = 0;
  int unsigned last_sequence = 0;
  logic        have_last = 1'b0;
  int          errors = 0;
  realtime     last_reset = -1.0e9;
  realtime     last_receive = 0.0;

  always @(posedge wrst) last_reset = $realtime;
  always @(posedge rrst) last_reset = $realtime;

  always @(posedge rclk or posedge rrst)
    if (rrst)
      r_ready <= 1'b0;
    else begin
      if (r_valid && r_ready) begin
        int unsigned number;
        number = {16'd0, r_data[31:16]};
        if (r_data[15:0] !== (r_data[31:16] ^ 16'hA5C3)) begin
          $display("ERROR: %0t corrupt word %h", $time, r_data);
          errors++;
        end else if (number >= written) begin
          $display("ERROR: %0t word %0d was never written (%0d written)", $time, number, written);
          errors++;
        end else if (have_last && number <= last_sequence) begin
          $display("ERROR: %0t word %0d after %0d, order lost", $time, number, last_sequence);
          errors++;
        end else if (have_last && number != last_sequence + 1 &&
                     last_reset < write_time[(last_sequence + 1) % 8192] - 4.0 * (w_period + r_period)) begin
          $display("ERROR: %0t words %0d to %0d lost without a reset", $time, last_sequence + 1, number - 1);
          errors++;
        end
        last_sequence = number;
        have_last = 1'b1;
        received++;
        last_receive = $realtime;
      end
      r_ready <= (pick(0, 99) >= r_stall);
    end

  // no transfer while a side is in reset
  // Checked on the falling edge, because a reset asserted in the same time
  // step as a rising edge races the check against its own clear.
  always @(negedge wclk) if (wrst && w_ready) begin
    $display("ERROR: %0t w_ready high in write reset", $time);
    errors++;
  end
  always @(negedge rclk) if (rrst && r_valid) begin
    $display("ERROR: %0t r_valid high in read reset", $time);
    errors++;
  end

  // resets are asserted at any time and released on their own clock
  task automatic write_reset(input int cycles);
    wrst = 1'b1;
    repeat (cycles) @(posedge wclk);
    wrst <= 1'b0;
  endtask

  task automatic read_reset(input int cycles);
    rrst = 1'b1;
    repeat (cycles) @(posedge rclk);
    rrst <= 1'b0;
  endtask

  task automatic traffic(input int cycles);
    int unsigned start_count;
    start_count = received;
    #(cycles * (w_period > r_period ? w_period : r_period));
    if (received - start_count < 20) begin
      $display("ERROR: %0t only %0d words in %0d cycles of traffic", $time, received - start_count, cycles);
      errors++;
    end
  endtask

  task automatic wait_request_drop(input string side);
    realtime limit;
    limit = $realtime + 60.0 * (w_period + r_period);
    while ((side == "write" ? dut.w_request : dut.r_request) && $realtime < limit)
      #1;
    if (side == "write" ? dut.w_request : dut.r_request) begin
      $display("ERROR: %0t %s flush did not finish while the other clock was stopped", $time, side);
      errors++;
    end
  endtask

  initial begin
    #(3.0 * r_period);
    fork
      write_reset(4);
      read_reset(7);
    join
    traffic(300);

    for (int round = 0; round < 6; round++) begin
      #(pick(0, 1000) / 10.0);
      write_reset(pick(1, 6));
      traffic(150);

      #(pick(0, 1000) / 10.0);
      read_reset(pick(1, 6));
      traffic(150);

      // both sides close together
      #(pick(0, 1000) / 10.0);
      fork
        write_reset(pick(1, 4));
        begin
          #(pick(0, 300) / 10.0);
          read_reset(pick(1, 4));
        end
      join
      traffic(150);

      // read clock stops, then the write side resets alone
      #(pick(0, 1000) / 10.0);
      rclk_on = 1'b0;
      #(2.0 * r_period);
      rrst = 1'b1;
      #(pick(0, 200) / 10.0);
      write_reset(pick(1, 6));
      wait_request_drop("write");
      #(20.0 * w_period);
      rclk_on = 1'b1;
      repeat (8) @(posedge rclk);
      rrst <= 1'b0;
      traffic(150);

      // write clock stops, then the read side resets alone
      #(pick(0, 1000) / 10.0);
      wclk_on = 1'b0;
      #(2.0 * w_period);
      wrst = 1'b1;
      #(pick(0, 200) / 10.0);
      read_reset(pick(1, 6));
      wait_request_drop("read");
      #(20.0 * r_period);
      wclk_on = 1'b1;
      repeat (8) @(posedge wclk);
      wrst <= 1'b0;
      traffic(150);
    end

    // a run without stalls must not lose anything
    w_stall = 0;
    r_stall = 0;
    traffic(200);

    if (errors == 0 && received > 1000)
      $display("PASS: %0d written, %0d received", written, received);
    else
      $display("FAIL: %0d errors, %0d written, %0d received", errors, written, received);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
