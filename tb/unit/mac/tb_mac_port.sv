`timescale 1ns/1ps

module tb_mac_port;

  localparam logic [47:0] MAC_A   = 48'h02_00_00_00_00_03;
  localparam logic [47:0] MAC_B   = 48'h02_00_00_00_11_22;
  localparam logic [47:0] PEER    = 48'h02_00_00_00_00_99;
  localparam logic [15:0] ETYPE   = 16'h88B5;

  // clocks, rxc drifts by +-125 ppm against the transmit clock
  logic clk_tx = 1'b0;
  logic clk_core = 1'b0;
  logic phy_clk = 1'b0;
  int   drift = 0;
  wire  clk_tx_shift;
  wire  rgmii_rxc;

  always #4 clk_tx = ~clk_tx;
  assign #2 clk_tx_shift = clk_tx;
  always #5.714 clk_core = ~clk_core;

  bit phy_stop = 1'b0;

  always begin
    #4 phy_clk = 1'b1;
    #(4.0 + 0.001 * drift) phy_clk = 1'b0;
    if (phy_stop)
      wait (!phy_stop);
  end

  initial forever begin
    #2500;
    drift = drift == 1 ? -1 : drift + 1;
  end

  // the phy adds the 2 ns rxc delay
  assign #2 rgmii_rxc = phy_clk;

  // resets, asserted at once and released on the domain's clock
  logic rst_rx = 1'b1;
  logic rst_tx = 1'b1;
  logic rst_core = 1'b1;

  // dut
  logic [3:0]  rgmii_rxd = 4'h0;
  logic        rgmii_rx_ctl = 1'b0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic [47:0] port_mac = MAC_A;
  wire         rxf_valid;
  wire  [31:0] rxf_data;
  wire         rxf_last;
  logic        rxf_ready = 1'b0;
  logic        txb_we = 1'b0;
  logic [9:0]  txb_waddr = '0;
  logic [63:0] txb_wdata = '0;
  logic [10:0] txb_commit = '0;
  wire  [10:0] txb_consumed;
  logic        txb_flush_req = 1'b0;
  wire         txb_flush_ack;
  wire         txb_tx_reset;
  wire         rx_frame;
  wire         rx_fcs_error;
  wire         rx_dropped;
  wire         tx_frame;
  wire         tx_dropped;

  // The write port reaches the DUT 1 ns after the edge. The block RAM model
  // takes its clock through a continuous assignment, and Verilator lets it
  // see the assignments that the tasks below make on the same edge.
  wire         txb_we_late;
  wire  [9:0]  txb_waddr_late;
  wire  [63:0] txb_wdata_late;

  assign #1 txb_we_late    = txb_we;
  assign #1 txb_waddr_late = txb_waddr;
  assign #1 txb_wdata_late = txb_wdata;

  mac_port dut (
    .clk_rx(rgmii_rxc), .clk_tx(clk_tx), .clk_tx_shift(clk_tx_shift), .clk_core(clk_core),
    .rst_rx(rst_rx), .rst_tx(rst_tx), .rst_core(rst_core),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .port_mac(port_mac),
    .rxf_valid(rxf_valid), .rxf_data(rxf_data), .rxf_last(rxf_last), .rxf_ready(rxf_ready),
    .txb_we(txb_we_late), .txb_waddr(txb_waddr_late), .txb_wdata(txb_wdata_late), .txb_commit(txb_commit),
    .txb_consumed(txb_consumed), .txb_flush_req(txb_flush_req), .txb_flush_ack(txb_flush_ack),
    .txb_tx_reset(txb_tx_reset),
    .rx_frame(rx_frame), .rx_fcs_error(rx_fcs_error), .rx_dropped(rx_dropped),
    .tx_frame(tx_frame), .tx_dropped(tx_dropped));

  // fault injection for the checks' own test: 1 rx data, 2 gray jump, 3 tx data
  int inject = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ value[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  // statistics
  int count_rx_frame;
  int count_rx_fcs;
  int count_rx_dropped;
  int count_tx_frame;
  int count_tx_dropped;
  int expect_rx_frame;
  int expect_rx_fcs;
  int expect_rx_dropped;
  int expect_tx_frame;
  int expect_tx_dropped;

  always @(posedge clk_core) begin
    count_rx_frame   += int'(rx_frame);
    count_rx_fcs     += int'(rx_fcs_error);
    count_rx_dropped += int'(rx_dropped);
    count_tx_frame   += int'(tx_frame);
    count_tx_dropped += int'(tx_dropped);
  end

  task automatic check_counters(input string label);
    repeat (400) @(posedge clk_core);
    if (count_rx_frame != expect_rx_frame || count_rx_fcs != expect_rx_fcs ||
        count_rx_dropped != expect_rx_dropped || count_tx_frame != expect_tx_frame ||
        count_tx_dropped != expect_tx_dropped)
      fail($sformatf("%s counters rx %0d/%0d fcs %0d/%0d drop %0d/%0d tx %0d/%0d txdrop %0d/%0d",
                     label, count_rx_frame, expect_rx_frame, count_rx_fcs, expect_rx_fcs,
                     count_rx_dropped, expect_rx_dropped, count_tx_frame, expect_tx_frame,
                     count_tx_dropped, expect_tx_dropped));
    else
      $display("%t %s counters ok: rx %0d fcs %0d drop %0d tx %0d txdrop %0d", $realtime, label,
               count_rx_frame, count_rx_fcs, count_rx_dropped, count_tx_frame, count_tx_dropped);
  endtask

  task automatic recount();
    expect_rx_frame   = count_rx_frame;
    expect_rx_fcs     = count_rx_fcs;
    expect_rx_dropped = count_rx_dropped;
    expect_tx_frame   = count_tx_frame;
    expect_tx_dropped = count_tx_dropped;
  endtask

  // receive side: phy model
  logic [7:0]   rx_bytes[$];
  logic [255:0] rx_expect[$];
  bit           rx_optional[$];
  int           rx_delivered;

  task automatic phy_byte(input logic [7:0] value, input logic dv, input logic er);
    @(posedge phy_clk);
    rgmii_rxd    <= value[3:0];
    rgmii_rx_ctl <= dv;
    @(negedge phy_clk);
    rgmii_rxd    <= value[7:4];
    rgmii_rx_ctl <= dv ^ er;
  endtask

  task automatic rx_make(input logic [47:0] dest, input logic [15:0] etype, input int total,
                         input int tag, input bit bad_fcs);
    logic [31:0] crc;
    rx_bytes.delete();
    for (int i = 0; i < 6; i++)
      rx_bytes.push_back(dest[47-8*i -: 8]);
    rx_bytes.push_back(8'h02);
    rx_bytes.push_back(8'h00);
    rx_bytes.push_back(8'h00);
    rx_bytes.push_back(8'hA0);
    rx_bytes.push_back(8'(tag >> 8));
    rx_bytes.push_back(8'(tag));
    rx_bytes.push_back(etype[15:8]);
    rx_bytes.push_back(etype[7:0]);
    while (rx_bytes.size() < total - 4)
      rx_bytes.push_back(8'($urandom));
    crc = 32'hFFFF_FFFF;
    foreach (rx_bytes[i])
      crc = crc_byte(crc, rx_bytes[i]);
    crc = ~crc;
    if (bad_fcs)
      crc[0] = ~crc[0];
    for (int i = 0; i < 4; i++)
      rx_bytes.push_back(crc[8*i +: 8]);
  endtask

  task automatic rx_expect_frame(input bit optional);
    logic [255:0] head;
    for (int i = 0; i < 32; i++)
      head[255-8*i -: 8] = rx_bytes[i];
    if (inject == 1 && rx_expect.size() == 3)
      head[0] = ~head[0];
    rx_expect.push_back(head);
    rx_optional.push_back(optional);
  endtask

  task automatic phy_frame(input int preamble, input int error_at);
    repeat (preamble)
      phy_byte(8'h55, 1'b1, 1'b0);
    phy_byte(8'hD5, 1'b1, 1'b0);
    foreach (rx_bytes[i])
      phy_byte(rx_bytes[i], 1'b1, i == error_at);
    repeat (12)
      phy_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic phy_send(input int error_at);
    phy_frame(7, error_at);
  endtask

  // first preamble byte taken at the first rxc edge after rst_core falls
  realtime phy_rise;

  always @(posedge phy_clk)
    phy_rise = $realtime;

  task automatic phy_send_after_core_reset();
    @(negedge rst_core);
    if ($realtime - phy_rise < 2.0) begin
      // rxc of the current phy cycle is still to come, so drive the byte at once
      rgmii_rxd    <= 4'h5;
      rgmii_rx_ctl <= 1'b1;
      @(negedge phy_clk);
      rgmii_rxd    <= 4'h5;
      phy_frame(6, -1);
    end else
      phy_frame(7, -1);
  endtask

  // one frame of each kind, sent and predicted
  task automatic rx_good(input int total, input int tag);
    rx_make(port_mac, ETYPE, total, tag, 1'b0);
    rx_expect_frame(1'b0);
    expect_rx_frame++;
    phy_send(-1);
  endtask

  task automatic rx_bad_fcs(input int total, input int tag);
    rx_make(port_mac, ETYPE, total, tag, 1'b1);
    expect_rx_fcs++;
    phy_send(-1);
  endtask

  task automatic rx_filtered(input logic [47:0] dest, input logic [15:0] etype, input int total,
                             input int tag);
    rx_make(dest, etype, total, tag, 1'b0);
    expect_rx_dropped++;
    phy_send(-1);
  endtask

  task automatic rx_error(input int total, input int tag, input int error_at);
    rx_make(port_mac, ETYPE, total, tag, 1'b0);
    expect_rx_fcs++;
    phy_send(error_at);
  endtask

  // receive side: core checker
  int           ready_mode = 1;
  logic [255:0] got;
  int           got_words;

  always @(posedge clk_core)
    rxf_ready <= ready_mode == 2 ? 1'b1 : ready_mode == 1 ? ($urandom_range(3) != 0) : 1'b0;

  always @(posedge clk_core)
    if (rst_core) begin
      got_words = 0;
    end else if (rxf_valid && rxf_ready) begin
      got = {got[223:0], rxf_data};
      got_words++;
      if (rxf_last != (got_words == 8))
        fail($sformatf("rxf_last at word %0d", got_words));
      if (rxf_last) begin
        got_words = 0;
        while (rx_expect.size() != 0 && rx_expect[0] != got && rx_optional[0]) begin
          void'(rx_expect.pop_front());
          void'(rx_optional.pop_front());
        end
        if (rx_expect.size() == 0)
          fail($sformatf("unexpected frame %h", got));
        else if (rx_expect[0] != got)
          fail($sformatf("frame %h, expected %h", got, rx_expect[0]));
        else begin
          void'(rx_expect.pop_front());
          void'(rx_optional.pop_front());
          rx_delivered++;
        end
      end
    end

  function automatic bit rx_only_optional();
    foreach (rx_optional[i])
      if (!rx_optional[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic rx_wait_drained(input string label);
    int waited = 0;
    while (rx_expect.size() != 0 && waited < 20000 && !(rx_only_optional() && waited > 2000)) begin
      @(posedge clk_core);
      waited++;
    end
    while (rx_expect.size() != 0 && rx_optional[rx_expect.size() - 1]) begin
      void'(rx_expect.pop_back());
      void'(rx_optional.pop_back());
    end
    if (rx_expect.size() != 0)
      fail($sformatf("%s: %0d frames not delivered", label, rx_expect.size()));
  endtask

  // transmit side: framer model
  logic [10:0] write_pointer = '0;
  bit          frame_end [2048];
  logic [7:0]  tx_expect[$];
  int          tx_expect_length[$];
  bit          tx_expect_optional[$];
  logic [7:0]  tx_bytes[$];

  task automatic tx_send(input int length, input int tag);
    int words;
    logic [63:0] word;
    tx_bytes.delete();
    for (int i = 0; i < 6; i++)
      tx_bytes.push_back(PEER[47-8*i -: 8]);
    for (int i = 0; i < 6; i++)
      tx_bytes.push_back(port_mac[47-8*i -: 8]);
    tx_bytes.push_back(ETYPE[15:8]);
    tx_bytes.push_back(ETYPE[7:0]);
    tx_bytes.push_back(8'h12);
    tx_bytes.push_back(8'(tag >> 8));
    tx_bytes.push_back(8'(tag));
    while (tx_bytes.size() < length)
      tx_bytes.push_back(8'($urandom));
    words = 1 + (length + 7) / 8;

    while (int'(11'(write_pointer + 11'(words) - txb_consumed)) > 1024 || txb_tx_reset)
      @(posedge clk_core);

    @(posedge clk_core);
    txb_we    <= 1'b1;
    txb_waddr <= write_pointer[9:0];
    txb_wdata <= 64'(length);
    for (int w = 1; w < words; w++) begin
      for (int b = 0; b < 8; b++)
        word[8*b +: 8] = 8*(w-1) + b < length ? tx_bytes[8*(w-1) + b] : 8'h00;
      @(posedge clk_core);
      txb_waddr <= 10'(write_pointer + 11'(w));
      txb_wdata <= word;
    end
    @(posedge clk_core);
    txb_we        <= 1'b0;
    write_pointer  = write_pointer + 11'(words);
    txb_commit    <= write_pointer;
    frame_end[write_pointer] = 1'b1;

    foreach (tx_bytes[i])
      tx_expect.push_back(inject == 3 && tx_expect_length.size() == 2 && i == 20 ? ~tx_bytes[i] : tx_bytes[i]);
    tx_expect_length.push_back(length);
    tx_expect_optional.push_back(1'b0);
    expect_tx_frame++;
  endtask

  task automatic tx_forget_queue();
    tx_expect.delete();
    tx_expect_length.delete();
    tx_expect_optional.delete();
  endtask

  // transmit side: wire monitor
  logic [3:0] txd_low;
  logic       ctl_low;
  logic [7:0] wire_bytes[$];
  bit         in_frame = 1'b0;
  int         idle_count = 100;
  int         line_rate_gaps;
  int         wire_frames;
  bit         truncate_ok = 1'b0;

  always @(posedge rgmii_txc) begin
    txd_low = rgmii_txd;
    ctl_low = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (ctl_low !== rgmii_tx_ctl)
      fail("tx_ctl differs between the two edges");
    if (ctl_low === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        wire_bytes.delete();
        if (idle_count < 12)
          fail($sformatf("inter-frame gap of %0d bytes", idle_count));
        if (idle_count == 12)
          line_rate_gaps++;
      end
      if ((^{rgmii_txd, txd_low}) === 1'bx)
        fail("unknown txd in a frame");
      wire_bytes.push_back({rgmii_txd, txd_low});
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        tx_check_frame();
        idle_count = 0;
      end
      idle_count++;
    end
  end

  // 0 no match, 1 whole frame, 2 a prefix cut by a reset
  function automatic int tx_head_matches();
    int length;
    int padded;
    logic [31:0] crc;
    if (tx_expect_length.size() == 0)
      return 0;
    length = tx_expect_length[0];
    padded = length < 60 ? 60 : length;
    for (int i = 0; i < 8; i++)
      if (i < wire_bytes.size() && wire_bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
        return 0;
    for (int i = 0; i < padded; i++)
      if (8 + i < wire_bytes.size() &&
          wire_bytes[8+i] != (i < length ? tx_expect[i] : 8'h00))
        return 0;
    if (wire_bytes.size() != 8 + padded + 4)
      return wire_bytes.size() < 8 + padded + 4 ? 2 : 0;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < padded; i++)
      crc = crc_byte(crc, wire_bytes[8+i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      if (wire_bytes[8+padded+i] != crc[8*i +: 8])
        return 0;
    return 1;
  endfunction

  task automatic tx_pop_head();
    for (int i = 0; i < tx_expect_length[0]; i++)
      void'(tx_expect.pop_front());
    void'(tx_expect_length.pop_front());
    void'(tx_expect_optional.pop_front());
  endtask

  task automatic tx_check_frame();
    int match;
    bit truncated;
    wire_frames++;
    match = tx_head_matches();
    while (match == 0 && tx_expect_length.size() != 0 && tx_expect_optional[0]) begin
      tx_pop_head();
      match = tx_head_matches();
    end
    truncated = match == 2;
    if (match == 0)
      fail($sformatf("frame of %0d wire bytes does not match the next of %0d expected",
                     wire_bytes.size(), tx_expect_length.size()));
    else if (truncated && !truncate_ok)
      fail("truncated frame");
    else begin
      if (truncated) begin
        truncate_ok = 1'b0;
        expect_tx_frame--;
      end
      tx_pop_head();
    end
  endtask

  task automatic tx_wait_sent(input string label);
    int waited = 0;
    while (tx_expect_length.size() != 0 && waited < 400000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (tx_expect_length.size() != 0)
      fail($sformatf("%s: %0d frames not sent", label, tx_expect_length.size()));
    // consumed follows a finished frame at one word per two tx cycles
    repeat (600)
      @(posedge clk_core);
    if (txb_consumed != write_pointer)
      fail($sformatf("%s: consumed %h, commit %h", label, txb_consumed, write_pointer));
  endtask

  // Consumed never passes commit and moves forward only. It follows a frame
  // on the wire word by word, so it stands inside a frame only while one is
  // being sent, and within 16 core cycles of its end.
  logic [10:0] last_consumed = '0;
  int          core_idle = 0;

  always @(posedge clk_core)
    core_idle <= in_frame ? 0 : core_idle + 1;

  always @(posedge clk_core)
    if (!rst_core && !txb_tx_reset) begin
      if (txb_consumed != last_consumed && !frame_end[txb_consumed] && core_idle > 16)
        fail($sformatf("consumed %h inside a frame with the wire idle", txb_consumed));
      if (11'(txb_commit - txb_consumed) > 11'd1024)
        fail($sformatf("consumed %h ahead of commit %h", txb_consumed, txb_commit));
      if (11'(txb_consumed - last_consumed) > 11'd1024)
        fail($sformatf("consumed moved back from %h to %h", last_consumed, txb_consumed));
      last_consumed <= txb_consumed;
    end else
      last_consumed <= txb_consumed;

  // flush handshake, ack falls in the cycle after the request does
  logic last_ack = 1'b0;
  logic last_request = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core && txb_flush_ack && !txb_flush_req && last_ack && !last_request)
      fail("flush ack held without a request");
    if (!rst_core && txb_flush_ack && !last_ack && !txb_flush_req)
      fail("flush ack raised without a request");
    last_ack     <= txb_flush_ack;
    last_request <= txb_flush_req;
  end

  // no unknown control output once the first reset is over (a reduction xor
  // is used because $isunknown of a concatenation misbehaves in icarus)
  bit outputs_defined = 1'b0;

  always @(posedge clk_core)
    if (outputs_defined) begin
      if ((^{rxf_valid, txb_consumed, txb_flush_ack, txb_tx_reset, rx_frame, rx_fcs_error,
             rx_dropped, tx_frame, tx_dropped}) === 1'bx)
        fail("unknown core side control output");
      if (rxf_valid === 1'b1 && (^{rxf_data, rxf_last}) === 1'bx)
        fail("unknown receive data");
    end

  always @(posedge rgmii_txc)
    if (outputs_defined && rgmii_tx_ctl === 1'bx)
      fail("unknown tx_ctl");

  // the port's copies of one domain reset change together and never drop ahead of it
  always @(posedge rgmii_rxc) begin
    #0.1;
    if (dut.port_logic.rx_reset !== dut.port_logic.rx_reset_cross || (rst_rx && !dut.port_logic.rx_reset))
      fail("rx reset copies apart");
  end

  always @(posedge clk_tx) begin
    #0.1;
    if (dut.port_logic.tx_reset !== dut.port_logic.tx_reset_cross || (rst_tx && !dut.port_logic.tx_reset))
      fail("tx reset copies apart");
  end

  always @(posedge clk_core) begin
    #0.1;
    if (dut.port_logic.core_reset !== dut.port_logic.core_reset_rx || (rst_core && !dut.port_logic.core_reset))
      fail("core reset copies apart");
  end

  // sampled on clock edges, as the framer would
  task automatic wait_ack(input logic level);
    do
      @(posedge clk_core);
    while (txb_flush_ack !== level);
  endtask

  // test sequence
  int tag = 0;

  function automatic int next_tag();
    tag++;
    return tag;
  endfunction

  task automatic rx_mixed_burst();
    rx_good(64, next_tag());
    rx_good(1518, next_tag());
    rx_bad_fcs(64, next_tag());
    rx_good(65, next_tag());
    rx_filtered(MAC_B, ETYPE, 64, next_tag());
    rx_filtered(port_mac, 16'h0800, 100, next_tag());
    rx_good(200, next_tag());
    rx_filtered(port_mac, ETYPE, 63, next_tag());
    rx_filtered(port_mac, ETYPE, 1519, next_tag());
    rx_error(128, next_tag(), 40);
    rx_good(64, next_tag());
    rx_bad_fcs(1518, next_tag());
    for (int i = 0; i < 8; i++)
      rx_good(64 + 37 * i, next_tag());
  endtask

  task automatic tx_mixed_burst();
    int lengths[12] = '{32, 59, 60, 61, 64, 100, 1514, 33, 255, 256, 1000, 47};
    foreach (lengths[i])
      tx_send(lengths[i], next_tag());
    for (int i = 0; i < 10; i++)
      tx_send(60, next_tag());
  endtask

  initial begin
    int sent_before;
    int dropped_before;
    logic [10:0] flush_start;
    logic [10:0] flush_target;
    logic [10:0] flush_consumed;
    int wire_before;
    int gaps_before;

    if (!$value$plusargs("inject=%d", inject))
      inject = 0;

    // power-on
    #100;
    @(posedge rgmii_rxc) rst_rx <= 1'b0;
    @(posedge clk_tx) rst_tx <= 1'b0;
    @(posedge clk_core) rst_core <= 1'b0;
    wait (!txb_tx_reset);
    repeat (20) @(posedge clk_core);
    $display("%t reset done", $realtime);
    outputs_defined = 1'b1;

    // mixed traffic both ways at line rate
    fork
      rx_mixed_burst();
      tx_mixed_burst();
    join
    rx_wait_drained("mixed rx");
    tx_wait_sent("mixed tx");
    if (line_rate_gaps == 0)
      fail("no back-to-back frames at the minimum gap");
    check_counters("mixed");

    // fifo full: 63 frames are kept, the rest dropped
    ready_mode = 0;
    for (int i = 0; i < 66; i++) begin
      rx_make(port_mac, ETYPE, 64, next_tag(), 1'b0);
      if (i < 63) begin
        rx_expect_frame(1'b0);
        expect_rx_frame++;
      end else
        expect_rx_dropped++;
      phy_send(-1);
    end
    repeat (50) @(posedge clk_core);
    ready_mode = 1;
    rx_wait_drained("fifo full");
    check_counters("fifo full");

    // rx reset in mid-frame, stored frames stay readable
    ready_mode = 0;
    for (int i = 0; i < 3; i++)
      rx_good(100, next_tag());
    rx_make(port_mac, ETYPE, 300, next_tag(), 1'b0);
    fork
      phy_send(-1);
      begin
        repeat (100) @(posedge phy_clk);
        #1.3 rst_rx = 1'b1;
        repeat (10) @(posedge rgmii_rxc);
        rst_rx <= 1'b0;
      end
    join
    // a frame whose first preamble byte is on the pins in the first cycle after a reset
    repeat (20) @(posedge phy_clk);
    #0.7 rst_rx = 1'b1;
    repeat (6) @(posedge rgmii_rxc);
    rst_rx <= 1'b0;
    rx_good(64, next_tag());
    rx_good(64, next_tag());
    repeat (100) @(posedge clk_core);
    ready_mode = 1;
    rx_wait_drained("rx reset");
    check_counters("rx reset");

    // flush with frames queued behind the one on the wire, and one frame
    // committed while the request is high, which must be held
    sent_before  = wire_frames;
    flush_start  = write_pointer;
    for (int i = 0; i < 6; i++)
      tx_send(1000, next_tag());
    flush_target = write_pointer;
    wait (in_frame);
    @(posedge clk_core) txb_flush_req <= 1'b1;
    tx_send(90, next_tag());
    wait_ack(1'b1);
    @(posedge clk_core);
    if (txb_consumed != 11'(flush_start + 11'(126 * (wire_frames - sent_before))))
      fail($sformatf("flush: consumed %h at the ack after %0d frames sent from %h", txb_consumed,
                     wire_frames - sent_before, flush_start));
    dropped_before = tx_expect_length.size() - 1;
    if (dropped_before <= 0 || wire_frames - sent_before > 2)
      fail($sformatf("flush sent %0d and dropped %0d frames", wire_frames - sent_before, dropped_before));
    expect_tx_dropped += dropped_before;
    expect_tx_frame   -= dropped_before;
    for (int i = 0; i < dropped_before; i++)
      tx_pop_head();
    flush_consumed = txb_consumed;
    repeat (30) @(posedge clk_core);
    if (wire_frames - sent_before != 6 - dropped_before || in_frame)
      fail("frame sent while flushing");
    if (txb_consumed != flush_consumed)
      fail("consumed moved while the flush was acknowledged");
    @(posedge clk_core) txb_flush_req <= 1'b0;
    wait_ack(1'b0);
    if (txb_consumed != flush_target)
      fail($sformatf("flush: consumed %h after the ack fell, dropped region ends at %h", txb_consumed,
                     flush_target));
    for (int i = 0; i < 3; i++)
      tx_send(80 + i, next_tag());
    tx_wait_sent("after flush");
    check_counters("flush");

    // tx reset in mid-frame
    for (int i = 0; i < 4; i++)
      tx_send(700, next_tag());
    wait (in_frame);
    repeat (200) @(posedge clk_tx);
    truncate_ok = 1'b1;
    #1.1 rst_tx = 1'b1;
    repeat (8) @(posedge clk_tx);
    rst_tx <= 1'b0;
    wait (txb_tx_reset);
    wait (!txb_tx_reset);
    if (txb_consumed != txb_commit)
      fail($sformatf("tx reset: consumed %h, commit %h", txb_consumed, txb_commit));
    if (truncate_ok)
      fail("no truncated frame at the tx reset");
    expect_tx_frame -= tx_expect_length.size();
    tx_forget_queue();
    tx_send(64, next_tag());
    tx_send(64, next_tag());
    tx_wait_sent("after tx reset");
    check_counters("tx reset");

    // core reset with traffic both ways
    for (int i = 0; i < 3; i++)
      tx_send(1200, next_tag());
    fork
      begin
        ready_mode = 1;
        for (int i = 0; i < 10; i++) begin
          rx_make(port_mac, ETYPE, 64 + 10 * i, next_tag(), 1'b0);
          rx_expect_frame(1'b1);
          phy_send(-1);
        end
      end
      begin
        wait (in_frame);
        repeat (3000) @(posedge clk_tx);
        wire_before = wire_frames;
        foreach (tx_expect_optional[i])
          tx_expect_optional[i] = 1'b1;
        #2.3 rst_core = 1'b1;
        write_pointer = '0;
    frame_end[0] = 1'b1;
        txb_commit   <= '0;
        repeat (12) @(posedge clk_core);
        rst_core <= 1'b0;
        if (rxf_valid || txb_flush_ack || !txb_tx_reset)
          fail("core side outputs not idle in the first cycle after reset");
        wait (!txb_tx_reset);
        tx_forget_queue();
        tx_send(64, next_tag());
      end
    join
    tx_wait_sent("after core reset");
    rx_wait_drained("core reset");
    if (wire_frames - wire_before != 2)
      fail($sformatf("%0d frames on the wire across the core reset", wire_frames - wire_before));
    repeat (400) @(posedge clk_core);
    recount();

    // new station address takes effect between frames
    port_mac = MAC_B;
    repeat (300) @(posedge clk_core);
    rx_good(64, next_tag());
    rx_filtered(MAC_A, ETYPE, 64, next_tag());
    rx_good(1518, next_tag());
    tx_send(64, next_tag());
    rx_wait_drained("address change");
    tx_wait_sent("address change");
    check_counters("address change");

    // long run in both directions at line rate, both pointer wraps
    gaps_before = line_rate_gaps;
    fork
      for (int i = 0; i < 150; i++)
        rx_good(64, next_tag());
      for (int i = 0; i < 20; i++)
        tx_send(1514, next_tag());
    join
    rx_wait_drained("long run");
    tx_wait_sent("long run");
    if (line_rate_gaps - gaps_before < 19)
      fail($sformatf("only %0d of 19 gaps at line rate", line_rate_gaps - gaps_before));
    check_counters("long run");

    // flush with nothing queued
    @(posedge clk_core) txb_flush_req <= 1'b1;
    wait_ack(1'b1);
    @(posedge clk_core) txb_flush_req <= 1'b0;
    wait_ack(1'b0);
    tx_send(64, next_tag());
    tx_wait_sent("idle flush");
    check_counters("idle flush");

    // core reset while the rx clock is stopped: the pair clear must not wait
    // for it, and the frames stored before are gone
    ready_mode = 0;
    rx_good(64, next_tag());
    rx_good(64, next_tag());
    expect_rx_frame -= 2;
    rx_expect.delete();
    rx_optional.delete();
    repeat (20) @(posedge phy_clk);
    phy_stop = 1'b1;
    #3.1 rst_rx = 1'b1;
    #500 rst_core = 1'b1;
    write_pointer = '0;
    frame_end[0] = 1'b1;
    txb_commit   <= '0;
    repeat (12) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (40) @(posedge clk_core);
    if (dut.port_logic.rx_fifo.state != dut.port_logic.rx_fifo.RUN)
      fail("read side waits for the stopped rx clock");
    wait (!txb_tx_reset);
    #1000 phy_stop = 1'b0;
    repeat (8) @(posedge rgmii_rxc);
    rst_rx <= 1'b0;
    ready_mode = 1;
    repeat (100) @(posedge clk_core);
    recount();
    for (int i = 0; i < 3; i++)
      rx_good(64, next_tag());
    tx_send(64, next_tag());
    rx_wait_drained("rx clock stop");
    tx_wait_sent("rx clock stop");
    check_counters("rx clock stop");

    // a frame that starts in the first rx cycle after a core reset ends is
    // delivered, and the frame stored before the reset is lost
    for (int i = 0; i < 6; i++) begin
      ready_mode = 0;
      rx_good(64, next_tag());
      expect_rx_frame--;
      rx_expect.delete();
      rx_optional.delete();
      repeat (30) @(posedge phy_clk);
      #(0.3 + 1.9 * i) rst_core = 1'b1;
      write_pointer = '0;
      frame_end[0] = 1'b1;
      txb_commit   <= '0;
      rx_make(port_mac, ETYPE, 64, next_tag(), 1'b0);
      rx_expect_frame(1'b0);
      expect_rx_frame++;
      fork
        begin
          repeat (i % 2 == 0 ? 12 : 19) @(posedge clk_core);
          rst_core <= 1'b0;
        end
        begin
          @(negedge rst_core);
          @(posedge rgmii_rxc);
          if (rgmii_rx_ctl !== 1'b1)
            fail("frame not on the pins in the first rx cycle after the core reset");
        end
        phy_send_after_core_reset();
      join
      ready_mode = 1;
      wait (!txb_tx_reset);
      rx_wait_drained("frame after core reset");
      check_counters("frame after core reset");
    end

    $display("%t rx frames delivered %0d, wire frames %0d, gaps at line rate %0d",
             $realtime, rx_delivered, wire_frames, line_rate_gaps);
    if (errors != 0)
      $fatal(1, "FAIL with %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // a gray jump on the commit crossing, planted for the assertion's own test
  initial begin
    logic [10:0] planted;
    #1;
    if (inject == 2) begin
      #20000;
      @(posedge clk_core);
      planted = dut.port_logic.tx_buffer.commit_gray ^ 11'h0C0;
      force dut.port_logic.tx_buffer.commit_gray = planted;
      @(posedge clk_core);
      release dut.port_logic.tx_buffer.commit_gray;
    end
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
