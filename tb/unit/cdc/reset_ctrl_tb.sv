`timescale 1ns/1ps

module reset_ctrl_tb;

  // board clocks
  logic       osc_clk = 1'b0;
  logic [7:0] clk_rx = '0;
  logic [7:0] rx_on = '1;
  logic       clk_link_rx = 1'b0;
  logic       link_rx_on = 1'b1;

  always #20 osc_clk = ~osc_clk;

  for (genvar n = 0; n < 8; n++) begin : g_phy
    // 125 MHz within 100 ppm, each with its own phase
    initial begin
      #(0.7 * n);
      forever begin
        #(4.0 * (1.0 + (n - 3.5) * 25.0e-6));
        if (rx_on[n]) clk_rx[n] = ~clk_rx[n];
      end
    end
  end

  initial forever begin
    #3.333;
    if (link_rx_on) clk_link_rx = ~clk_link_rx;
  end

  // dut
  logic       clk_osc, clk_tx, clk_tx_shift, clk_core, eclk_link_tx, clk_link_tx;
  logic [2:0] pll_locked;

  clocks clocks (.osc_clk, .clk_osc, .clk_tx, .clk_tx_shift, .clk_core, .eclk_link_tx, .pll_locked);

  // stand-in for the link transmitter's CLKDIVF
  CLKDIVF #(.DIV("2.0")) divide_tx (.CLKI(eclk_link_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_tx));

  logic [7:0] soft_reset_rx = '0;
  logic       soft_reset_tx = 1'b0, soft_reset_core = 1'b0, soft_reset_link_rx = 1'b0, soft_reset_link_tx = 1'b0;
  logic       link_rx_reset_req = 1'b0;
  logic [7:0] rst_rx;
  logic       rst_tx, rst_core, rst_core_por, rst_link_rx, rst_link_tx;
  logic [7:0] rx_clock_running;
  logic       link_rx_clock_running;

  reset_ctrl reset_ctrl (
    .clk_osc, .pll_locked, .clk_rx, .clk_tx, .clk_core, .clk_link_rx, .clk_link_tx,
    .soft_reset_rx, .soft_reset_tx, .soft_reset_core, .soft_reset_link_rx, .soft_reset_link_tx,
    .link_rx_reset_req,
    .rst_rx, .rst_tx, .rst_core, .rst_core_por, .rst_link_rx, .rst_link_tx,
    .rx_clock_running, .link_rx_clock_running
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %0t %s", $time, message);
    errors++;
  endtask

  // every reset is released just after an edge of its own clock
  logic [12:0] resets, clocks_of;
  realtime     last_edge [13];
  assign resets = {rst_link_tx, rst_link_rx, rst_core_por, rst_core, rst_tx, rst_rx};
  assign clocks_of = {clk_link_tx, clk_link_rx, clk_core, clk_core, clk_tx, clk_rx};

  for (genvar d = 0; d < 13; d++) begin : g_release_check
    initial last_edge[d] = -1.0;
    always @(posedge clocks_of[d]) last_edge[d] = $realtime;
    always @(negedge resets[d])
      if ($realtime - last_edge[d] > 0.01)
        fail($sformatf("reset %0d released %0.3f ns after its clock edge", d, $realtime - last_edge[d]));
  end

  // two unit copies of every domain reset
  logic [12:0] copy_a, copy_b;
  int          edges [13];
  int          release_edge [13];

  for (genvar d = 0; d < 13; d++) begin : g_copy
    reset_copy copy_a_unit (.clk(clocks_of[d]), .domain_reset(resets[d]), .rst(copy_a[d]));
    reset_copy copy_b_unit (.clk(clocks_of[d]), .domain_reset(resets[d]), .rst(copy_b[d]));

    initial edges[d] = 0;
    always @(posedge clocks_of[d]) edges[d]++;
    always @(negedge resets[d]) release_edge[d] = edges[d];

    // a copy follows its domain reset at once, with or without a clock
    always @(posedge resets[d]) begin
      #0.05;
      if (copy_a[d] !== 1'b1 || copy_b[d] !== 1'b1)
        fail($sformatf("copy of reset %0d not asserted with it", d));
    end

    // and is released exactly two domain clock edges later, both copies together
    always @(negedge copy_a[d]) begin
      if (resets[d] !== 1'b0 || edges[d] - release_edge[d] != 2)
        fail($sformatf("copy of reset %0d released %0d edges after the reset", d, edges[d] - release_edge[d]));
      #0.05;
      if (copy_b[d] !== 1'b0)
        fail($sformatf("copies of reset %0d released apart", d));
    end
  end

  // no reset may drop before every PLL has locked
  always @(resets)
    if (pll_locked !== 3'b111 && resets !== '1 && $realtime > 0)
      fail($sformatf("reset released before lock, resets %b", resets));

  task automatic expect_resets(input logic [12:0] expected, input string step);
    if (resets !== expected)
      fail($sformatf("%s: resets %b, expected %b", step, resets, expected));
  endtask

  // one core cycle wide request pulses
  logic [12:0] soft_request = '0;

  always @(posedge clk_core) begin
    soft_reset_rx <= soft_request[7:0];
    soft_reset_tx <= soft_request[8];
    soft_reset_core <= soft_request[9];
    soft_reset_link_rx <= soft_request[11];
    soft_reset_link_tx <= soft_request[12];
    soft_request <= '0;
  end

  // soft reset of one domain alone
  task automatic soft_check(input int domain, input string name);
    logic [12:0] seen;
    seen = '0;
    fork
      begin
        @(negedge clk_core);
        soft_request[domain] = 1'b1;
      end
      repeat (400) begin
        #1;
        seen |= resets;
      end
    join
    if (seen !== (13'd1 << domain))
      fail($sformatf("soft reset of %s gave resets %b", name, seen));
    expect_resets('0, name);
  endtask

  realtime rise_tx, t_core;

  initial begin
    #1;
    expect_resets('1, "at power-on");
    wait (pll_locked === 3'b111);
    $display("%0t PLLs locked", $time);
    #3000;
    expect_resets('0, "after power-on");
    if (copy_a !== '0 || copy_b !== '0)
      fail($sformatf("copies after power-on %b %b", copy_a, copy_b));
    if (rx_clock_running !== '1 || link_rx_clock_running !== 1'b1)
      fail("clock running flags after power-on");

    // generated clocks
    @(posedge clk_tx) rise_tx = $realtime;
    @(posedge clk_tx_shift);
    if ($realtime - rise_tx < 1.99 || $realtime - rise_tx > 2.01)
      fail($sformatf("clk_tx_shift lags clk_tx by %0.3f ns", $realtime - rise_tx));
    @(posedge clk_core) t_core = $realtime;
    @(posedge clk_core);
    if ($realtime - t_core < 11.42 || $realtime - t_core > 11.44)
      fail($sformatf("clk_core period %0.3f ns", $realtime - t_core));
    @(posedge clk_link_tx) t_core = $realtime;
    @(posedge clk_link_tx);
    if ($realtime - t_core < 6.66 || $realtime - t_core > 6.67)
      fail($sformatf("clk_link_tx period %0.3f ns", $realtime - t_core));

    // soft resets, one domain at a time
    soft_check(3, "rx 3");
    soft_check(8, "tx");
    soft_check(9, "core");
    soft_check(11, "link rx");
    soft_check(12, "link tx");

    // the link retrain request holds link rx in reset while it is high
    @(posedge clk_core) link_rx_reset_req <= 1'b1;
    #2000;
    expect_resets(13'b0_1000_0000_0000, "link rx request held");
    @(posedge clk_core) link_rx_reset_req <= 1'b0;
    #500;
    expect_resets('0, "link rx request released");

    // a stopped receive clock holds its domain in reset
    rx_on[5] = 1'b0;
    #1000;
    expect_resets(13'b0_0000_0010_0000, "rx 5 clock stopped");
    if (rx_clock_running !== 8'b1101_1111)
      fail($sformatf("running flags %b with rx 5 stopped", rx_clock_running));
    #5000;
    expect_resets(13'b0_0000_0010_0000, "rx 5 clock still stopped");
    rx_on[5] = 1'b1;
    #1000;
    expect_resets(13'b0_0000_0010_0000, "rx 5 clock just restarted");
    #2000;
    expect_resets('0, "rx 5 clock running again");
    if (rx_clock_running !== '1)
      fail("running flags after rx 5 restart");

    // the same for the link receive clock
    link_rx_on = 1'b0;
    #1000;
    expect_resets(13'b0_1000_0000_0000, "link rx clock stopped");
    if (link_rx_clock_running !== 1'b0)
      fail("link running flag with the clock stopped");
    link_rx_on = 1'b1;
    #3000;
    expect_resets('0, "link rx clock running again");

    if (copy_a !== '0 || copy_b !== '0)
      fail($sformatf("copies at the end %b %b", copy_a, copy_b));

    // unknown values on any reset or flag
    if ((^{resets, copy_a, copy_b, rx_clock_running, link_rx_clock_running}) === 1'bx)
      fail($sformatf("unknown reset or flag: %b %b %b", resets, rx_clock_running, link_rx_clock_running));

    if (errors == 0) $display("PASS: clocks and resets");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
