`timescale 1ns/1ps

module ecp5_models_tb;

  // clocks
  reg osc = 1'b0;
  always #20 osc = ~osc;

  wire eclk_tx, lock_c;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) pll_c (
    .CLKI(osc), .CLKFB(eclk_tx), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_tx), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_c), .INTLOCK(), .REFCLK(), .CLKINTFB());

  wire tx_clk, tx_shift, lock_a;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(2),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3)) pll_a (
    .CLKI(osc), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_shift), .CLKOS2(), .CLKOS3(), .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // x2 transmit
  reg  div_rst = 1'b1;
  wire sclk_tx;
  CLKDIVF #(.DIV("2.0")) div_tx (.CLKI(eclk_tx), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk_tx));

  reg  [3:0] tx_word = 4'h0;
  wire       lane;
  ODDRX2F oddr (.SCLK(sclk_tx), .ECLK(eclk_tx), .RST(div_rst), .D3(tx_word[3]), .D2(tx_word[2]),
                .D1(tx_word[1]), .D0(tx_word[0]), .Q(lane));

  // forwarded clock, centred in the data eye by a 90 degree delay (0.833 ns)
  wire fwd_clk;
  assign #0.833 fwd_clk = eclk_tx;

  // x2 receive with a dynamic delay on the lane
  reg  loadn = 1'b0, move = 1'b0, direction = 1'b0;
  wire lane_delayed, cflag;
  DELAYF #(.DEL_VALUE(8)) delay (.A(lane), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
                                 .Z(lane_delayed), .CFLAG(cflag));

  wire eclk_rx, sclk_rx;
  ECLKSYNCB sync_rx (.ECLKI(fwd_clk), .STOP(1'b0), .ECLKO(eclk_rx));
  CLKDIVF #(.DIV("2.0")) div_rx (.CLKI(eclk_rx), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk_rx));

  wire [3:0] rx_word;
  IDDRX2F iddr (.D(lane_delayed), .SCLK(sclk_rx), .ECLK(eclk_rx), .RST(div_rst), .ALIGNWD(1'b0),
                .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

  // x1 loop at 125 MHz, received on the shifted clock
  reg  [1:0] ddr_in = 2'b00;
  wire       ddr_pin, ddr_delayed, q0, q1;
  ODDRX1F oddr1 (.SCLK(tx_clk), .RST(1'b0), .D0(ddr_in[0]), .D1(ddr_in[1]), .Q(ddr_pin));
  DELAYG #(.DEL_VALUE(8)) delay1 (.A(ddr_pin), .Z(ddr_delayed));
  IDDRX1F iddr1 (.D(ddr_delayed), .SCLK(tx_shift), .RST(1'b0), .Q0(q0), .Q1(q1));

  // bidirectional pad
  reg  pad_t = 1'b1, pad_i = 1'b0;
  wire pad, pad_o;
  BB bb (.I(pad_i), .T(pad_t), .O(pad_o), .B(pad));
  assign (weak0, weak1) pad = 1'b1;

  integer errors = 0;
  integer words = 0;
  integer window_hits = 0;

  // checks
  reg [3:0]  rx_history [0:7];
  reg [3:0]  tx_history [0:7];
  integer    tx_count = 0;
  integer    rx_latency = -1;
  reg [1:0]  x1_history [0:3];

  always @(posedge sclk_tx) if (!div_rst) begin
    tx_history[tx_count % 8] <= tx_word;
    tx_count <= tx_count + 1;
    tx_word <= tx_word * 4'd5 + 4'd3;
  end

  always @(posedge tx_clk) begin
    x1_history[0] <= ddr_in;
    x1_history[1] <= x1_history[0];
    x1_history[2] <= x1_history[1];
    ddr_in <= ddr_in + 2'd1;
  end

  realtime rise_a;
  always @(posedge tx_clk) rise_a = $realtime;

  initial begin
    #1000;
    if (!lock_a || !lock_c) begin
      $display("FAIL: PLLs not locked");
      errors = errors + 1;
    end
    @(posedge tx_shift);
    if ($realtime - rise_a < 1.99 || $realtime - rise_a > 2.01) begin
      $display("FAIL: CLKOS phase %f ns, expected 2 ns", $realtime - rise_a);
      errors = errors + 1;
    end

    // release the dividers together so both words are framed alike
    @(negedge eclk_tx);
    div_rst = 1'b0;
    loadn = 1'b1;
    repeat (40) @(posedge sclk_rx);
    #0.1;

    // find the latency once, then hold it while the delay moves
    for (int latency = 0; latency < 6; latency++)
      if (rx_word == tx_history[(tx_count - 1 - latency) % 8] && rx_latency < 0)
        rx_latency = latency;
    if (rx_latency < 0) begin
      $display("FAIL: received word %h matches no sent word", rx_word);
      errors = errors + 1;
    end
    // The data edge starts 0.633 ns ahead of the sampling edge and moves 25 ps a
    // step. Up to step 19 it stays outside the 150 ps setup window and every word
    // must arrive intact; from step 20 it is inside, and the model must corrupt some.
    for (int step = 0; step < 24; step++) begin
      repeat (4) begin
        @(posedge sclk_rx);
        #0.1;
        words = words + 1;
        if (rx_word !== tx_history[(tx_count - 1 - rx_latency) % 8]) begin
          if (step < 20) begin
            $display("FAIL: x2 word %h, expected %h at tap step %0d", rx_word,
                     tx_history[(tx_count - 1 - rx_latency) % 8], step);
            errors = errors + 1;
          end else
            window_hits = window_hits + 1;
        end
      end
      move = 1'b1;
      #1 move = 1'b0;
    end
    if (window_hits == 0) begin
      $display("FAIL: no word corrupted with the data edge inside the setup window");
      errors = errors + 1;
    end

    // x1 loop
    repeat (10) begin
      @(posedge tx_shift);
      #0.1;
      if ({q1, q0} !== x1_history[1]) begin
        $display("FAIL: x1 pair %b%b, expected %b", q1, q0, x1_history[1]);
        errors = errors + 1;
      end
    end

    // pad
    if (pad_o !== 1'b1) errors = errors + 1;
    pad_t = 1'b0;
    #1;
    if (pad_o !== 1'b0) errors = errors + 1;

    if (errors == 0)
      $display("PASS: %0d x2 words at latency %0d, tap moves to %0d, %0d corrupted inside the window",
               words, rx_latency, delay.taps, window_hits);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
