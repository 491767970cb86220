`timescale 1ns/1ps

module reg_unit_tb;
  import rrs_pkg::*;

  // spi budget figures
  localparam real SCK_PERIOD   = 100.0;
  localparam real SCK_HIGH     = 45.0;
  localparam real SCK_IN       = 3.5;     // board 1.0 and input buffer 2.5
  localparam real MISO_OUT     = 8.0;     // output path 7.0 and board 1.0
  localparam real MISO_VALID   = 47.3;    // after the master's rising SCK edge
  localparam real MISO_HOLD    = 5.0;
  localparam real CS_LEAD      = 50.0;
  localparam real CS_LAG       = 50.0;
  localparam real CS_IDLE      = 60.0;

  localparam real MDIO_PHY_DELAY = 300.0;
  localparam real RELOAD_MIN     = 1000.0;

  localparam int GROUPS        = PORTS + 1;
  localparam int PORT_COUNTERS = 18;
  localparam int LINK_COUNTERS = 4;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
    if (failures > 20) $fatal(1, "too many failures");
  endtask

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(5.714) clk = !clk;

  // spi pins at the master and at the device
  logic master_sck = 1'b0, master_cs_n = 1'b1, master_mosi = 1'b0, master_miso = 1'b0;
  logic pin_sck = 1'b0, pin_cs_n = 1'b1, pin_mosi = 1'b0, pin_miso;

  always @(master_sck)  pin_sck  <= #(SCK_IN) master_sck;
  always @(master_cs_n) pin_cs_n <= #(SCK_IN) master_cs_n;
  always @(master_mosi) pin_mosi <= #(SCK_IN) master_mosi;
  always @(pin_miso)    master_miso <= #(MISO_OUT) pin_miso;

  // device ports
  config_t                  cfg;
  logic [PORTS-1:0][47:0]   port_mac;
  logic                     pll_lock_tx = 1'b0, pll_lock_core = 1'b0, pll_lock_link = 1'b0;
  logic [PORTS-1:0]         rx_clk_running = '0;
  logic                     link_clk_running = 1'b0;
  logic                     link_up = 1'b0;
  logic [1:0]               epoch = '0;
  logic [PORTS-1:0][5:0]    open_count = '0;
  port_stats_t [PORTS-1:0]  port_stats = '0;
  link_stats_t              link_stats = '0;
  logic [PORTS-1:0]         errlog_valid = '0;
  errlog_t [PORTS-1:0]      errlog_entry = '0;
  logic [PORTS-1:0]         errlog_ready;
  logic [PORTS-1:0][31:0]   errlog_word;
  logic [PORTS-1:0]         errlog_step;
  logic [11:0]              soft_reset;
  logic                     retrain;
  logic                     reload_n;
  logic                     mdc, mdio_out, mdio_oe, mdio_in;
  logic                     phy_reset_n;
  logic                     offset_write;
  logic [4:0]               offset_index;
  logic [31:0]              offset_data;
  tag_report_t              tag_report [2];

  initial begin
    tag_report[0] = '0;
    tag_report[1] = '0;
  end

  // each framer's entry reaches the unit through its errlog_port, as in the top level
  for (genvar p = 0; p < PORTS; p++) begin : g_errlog_port
    errlog_port u_port (.clk(clk), .entry(errlog_entry[p]), .step(errlog_step[p]), .word(errlog_word[p]));
  end

  reg_unit #(.UPDATE_IMAGE(1'b1)) dut (
    .clk_core         (clk),
    .rst_core_por     (rst),
    .spi_sck          (pin_sck),
    .spi_cs_n         (pin_cs_n),
    .spi_mosi         (pin_mosi),
    .spi_miso         (pin_miso),
    .cfg              (cfg),
    .port_mac         (port_mac),
    .pll_lock_tx      (pll_lock_tx),
    .pll_lock_core    (pll_lock_core),
    .pll_lock_link    (pll_lock_link),
    .rx_clk_running   (rx_clk_running),
    .link_clk_running (link_clk_running),
    .link_up          (link_up),
    .epoch            (epoch),
    .open_count       (open_count),
    .port_stats       (port_stats),
    .link_stats       (link_stats),
    .errlog_valid     (errlog_valid),
    .errlog_data      (errlog_word),
    .errlog_step      (errlog_step),
    .errlog_ready     (errlog_ready),
    .soft_reset       (soft_reset),
    .retrain          (retrain),
    .reload_n         (reload_n),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_reset_n      (phy_reset_n),
    .offset_write     (offset_write),
    .offset_index     (offset_index),
    .offset_data      (offset_data),
    .report_valid     ({tag_report[1].valid, tag_report[0].valid}),
    .report_port      ({tag_report[1].port, tag_report[0].port}),
    .report_kind      ({tag_report[1].kind, tag_report[0].kind}),
    .report_cid       ({tag_report[1].cid, tag_report[0].cid}),
    .report_volume    ({tag_report[1].volume, tag_report[0].volume}),
    .report_block     ({tag_report[1].block, tag_report[0].block}),
    .report_expected  ({tag_report[1].expected, tag_report[0].expected}),
    .report_received  ({tag_report[1].received, tag_report[0].received})
  );

  // spi master
  realtime last_master_rise = 0.0;
  realtime final_edge = 0.0;
  int      miso_changes = 0;
  realtime miso_latest = 0.0;
  realtime miso_earliest = 1.0e9;

  always @(master_miso)
    if (!master_cs_n) begin
      automatic realtime since = $realtime - last_master_rise;
      miso_changes++;
      if (since > miso_latest)   miso_latest = since;
      if (since < miso_earliest) miso_earliest = since;
      if (since > MISO_VALID || since < MISO_HOLD)
        fail($sformatf("MISO changed %0.2f ns after the SCK edge", since));
    end

  task automatic spi_transfer(input logic is_read, input logic [14:0] address, input logic [31:0] data,
                              output logic [31:0] result, input int bits = 56);
    logic [55:0] frame_out;
    logic [55:0] frame_in;
    logic        early;
    frame_out = {is_read, address, 8'h00, data};
    frame_in  = '0;
    early     = 1'b0;

    // random phase against the core clock
    #($urandom_range(0, 11428) * 0.001);
    master_cs_n = 1'b0;
    master_mosi = frame_out[55];
    #(CS_LEAD);

    for (int k = 0; k < bits; k++) begin
      master_sck = 1'b1;
      last_master_rise = $realtime;
      if (k == 55) final_edge = $realtime;
      if (k > 0 && master_miso !== early)
        fail($sformatf("MISO bit %0d moved between the budget point and the SCK edge", 55 - k));
      frame_in[55 - k] = (k == 0) ? master_miso : early;

      #(SCK_HIGH);
      master_sck = 1'b0;
      if (k < 55) master_mosi = frame_out[54 - k];

      #(MISO_VALID - SCK_HIGH);
      early = master_miso;
      if (k + 1 < bits) #(SCK_PERIOD - MISO_VALID);
    end

    #(CS_LAG);
    master_cs_n = 1'b1;
    #(CS_IDLE);
    if (frame_in[55:32] !== '0) fail($sformatf("MISO not zero before the data phase: %h", frame_in[55:32]));
    result = frame_in[31:0];
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'h0, data);
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s at 0x%03h read 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // the read data must be registered before the 24th rising edge
  logic read_outstanding = 1'b0;
  int   reads_started = 0;
  int   late_reads = 0;

  always @(posedge clk) begin
    if (dut.spi.rise && dut.spi.selected && dut.spi.bit_count == 6'd23 && dut.spi.is_read) begin
      if (read_outstanding) begin
        late_reads++;
        fail("read data not ready at the 24th SCK edge");
      end
    end
    if (dut.plain_read || dut.counter_done || dut.entry_done || dut.tag_done) read_outstanding <= 1'b0;
    if (dut.spi_read) begin
      read_outstanding <= 1'b1;
      reads_started++;
    end
  end

  // statistics stimulus and reference counts
  typedef enum int {
    STIM_IDLE,
    STIM_SPARSE,
    STIM_ECC_EVERY_CYCLE,
    STIM_ALL_EVERY_CYCLE,
    STIM_ONE
  } stim_e;

  stim_e       stim = STIM_IDLE;
  int          one_group, one_index, one_left;
  int unsigned reference [GROUPS][PORT_COUNTERS];
  int unsigned pulses = 0;

  function automatic bit counter_exists(int g, int i);
    return g < PORTS || i < LINK_COUNTERS;
  endfunction

  always @(negedge clk) begin
    port_stats_t [PORTS-1:0] next_port;
    link_stats_t             next_link;
    next_port = '0;
    next_link = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < PORT_COUNTERS; i++) begin
        bit event_now;
        if (!counter_exists(g, i)) continue;
        case (stim)
          STIM_SPARSE:          event_now = $urandom_range(0, 15) == 0;
          STIM_ECC_EVERY_CYCLE: event_now = (g < PORTS && i == 10) || $urandom_range(0, 31) == 0;
          STIM_ALL_EVERY_CYCLE: event_now = 1'b1;
          STIM_ONE:             event_now = g == one_group && i == one_index && one_left > 0;
          default:              event_now = 1'b0;
        endcase
        if (event_now) begin
          reference[g][i]++;
          pulses++;
          if (g < PORTS) next_port[g][PORT_COUNTERS - 1 - i] = 1'b1;
          else           next_link[LINK_COUNTERS - 1 - i] = 1'b1;
        end
      end
    if (stim == STIM_ONE && one_left > 0) one_left--;
    port_stats <= next_port;
    link_stats <= next_link;
  end

  // fewer than 255 events may separate two visits of a counter, and the visit interval is recorded
  localparam int COUNTERS = PORTS * PORT_COUNTERS + LINK_COUNTERS;

  int visit_age [COUNTERS];
  int since_visit [COUNTERS];
  int visit_age_max = 0;
  int since_visit_max = 0;

  always @(posedge clk)
    if (!rst)
      for (int c = 0; c < COUNTERS; c++) begin
        if (dut.counters.issue_valid && dut.counters.issue_low[c % 16] && dut.counters.issue_high[c / 16]) begin
          if (since_visit[c] > since_visit_max) since_visit_max = since_visit[c];
          if (since_visit[c] >= 255)
            fail($sformatf("%0d events between two visits of counter %0d", since_visit[c], c));
          since_visit[c] = int'(dut.counters.events[c]);
          visit_age[c] = 0;
        end else begin
          since_visit[c] += int'(dut.counters.events[c]);
          visit_age[c]++;
          if (visit_age[c] > visit_age_max) visit_age_max = visit_age[c];
        end
      end

  // a counter read counts every pulse up to the 8th cycle after the last address edge
  localparam int SNAPSHOT_DELAY = 8;

  int unsigned read_expected;
  int          read_g = -1, read_i = -1;
  int          address_edge_age = -1;

  always @(posedge clk) begin
    if (address_edge_age >= 0) address_edge_age++;
    if (dut.spi.rise && dut.spi.selected && dut.spi.bit_count == 6'd15) address_edge_age = 0;
    if (address_edge_age == SNAPSHOT_DELAY) begin
      automatic logic [14:0] a = dut.address;
      read_g = -1;
      read_i = -1;
      if (a[14:8] == 7'h01 && a[4:0] >= 5'h08 && a[4:0] <= 5'h19) begin
        read_g = int'(a[7:5]);
        read_i = int'(a[4:0]) - 8;
      end else if (a[14:2] == 13'h004) begin
        read_g = PORTS;
        read_i = int'(a[1:0]);
      end
      if (read_g >= 0) read_expected = reference[read_g][read_i];
    end
  end

  // read latency from the last address edge to the read data register
  longint cycle = 0, edge_cycle = 0;
  int     read_latency_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.spi.rise && dut.spi.selected && dut.spi.bit_count == 6'd15) edge_cycle = cycle;
    if ((dut.plain_read || dut.counter_done || dut.entry_done || dut.tag_done) &&
        int'(cycle - edge_cycle) > read_latency_max)
      read_latency_max = int'(cycle - edge_cycle);
  end

  function automatic logic [14:0] counter_address(int g, int i);
    return g < PORTS ? 15'(32'h100 + 32'h20 * g + 32'h08 + i) : 15'(32'h010 + i);
  endfunction

  task automatic read_counter_counting(int g, int i);
    logic [31:0] value;
    spi_read(counter_address(g, i), value);
    if (read_g != g || read_i != i)
      fail($sformatf("counter snapshot taken for %0d.%0d instead of %0d.%0d", read_g, read_i, g, i));
    else if (value != read_expected)
      fail($sformatf("counter %0d.%0d read %0d while counting, expected %0d", g, i, value, read_expected));
  endtask

  task automatic check_all_counters(input string phase);
    repeat (400) @(posedge clk);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < PORT_COUNTERS; i++)
        if (counter_exists(g, i))
          expect_read(counter_address(g, i), reference[g][i], $sformatf("counter %0d.%0d %s", g, i, phase));
  endtask

  // error log framers
  errlog_t pending_entries [PORTS][$];
  errlog_t accepted [$];
  int      accepted_port [$];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (errlog_valid[p] && errlog_ready[p]) begin
        accepted.push_back(errlog_entry[p]);
        accepted_port.push_back(p);
        void'(pending_entries[p].pop_front());
      end
    if (rst && errlog_ready != '0) fail("errlog_ready high in reset");
  end

  // a framer reset in the middle of an entry withdraws it, modelled on one port
  int withdraw_port = -1;
  int withdraw_state = 2;
  int withdrawn = 0;

  always @(negedge clk) begin
    if (withdraw_port >= 0 && int'(dut.errlog.state) == withdraw_state && dut.errlog.pointer[withdraw_port] &&
        pending_entries[withdraw_port].size() > 0) begin
      void'(pending_entries[withdraw_port].pop_front());
      withdrawn++;
      withdraw_port = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      errlog_valid[p] <= pending_entries[p].size() > 0;
      if (pending_entries[p].size() > 0) errlog_entry[p] <= pending_entries[p][0];
    end
  end

  function automatic errlog_t make_entry(int p, int serial);
    errlog_t e;
    e.port       = 3'(p);
    e.status     = status_e'(8'(1 + serial % 9));
    e.cid        = 16'($urandom);
    e.good_bytes = $urandom;
    e.detail     = $urandom;
    return e;
  endfunction

  task automatic drain_and_check_log(int expected_count, input string phase, input bit expect_empty = 1'b1);
    logic [31:0] value;
    spi_read(15'h020, value);
    if (value != 32'(expected_count)) fail($sformatf("%s: ERRLOG_COUNT %0d, expected %0d", phase, value, expected_count));
    for (int n = 0; n < expected_count; n++) begin
      errlog_t e;
      e = accepted.pop_front();
      void'(accepted_port.pop_front());
      expect_read(15'h021, {5'd0, e.port, e.status, e.cid}, $sformatf("%s entry %0d word 0", phase, n));
      expect_read(15'h022, e.good_bytes, $sformatf("%s entry %0d good bytes", phase, n));
      expect_read(15'h023, e.detail, $sformatf("%s entry %0d detail", phase, n));
      spi_write(15'h024, $urandom);
    end
    if (expect_empty) expect_read(15'h020, 32'd0, {phase, " count after draining"});
  endtask

  // phy model on the mdio line
  logic        phy_drive = 1'b0;
  logic        phy_value = 1'b1;
  logic        mdio_line;
  logic [15:0] phy_registers [32][32];
  int          mdio_writes = 0, mdio_reads = 0;

  assign mdio_line = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;
  assign mdio_in   = mdio_line;

  always @(posedge clk)
    if (mdio_oe && phy_drive) fail("MDIO driven from both ends");

  realtime mdc_rise = 0.0, mdc_fall = 0.0, mdio_change = 0.0;
  always @(mdio_out) begin
    mdio_change = $realtime;
    if (!rst && mdio_oe && mdc && $realtime - mdc_rise < 10.0) fail("MDIO hold after MDC rising edge below 10 ns");
  end
  always @(negedge mdc) begin
    if (!rst && $realtime - mdc_rise < 160.0) fail("MDC high time below 160 ns");
    mdc_fall = $realtime;
  end

  initial begin
    logic [63:0] frame_bits;
    int          count;
    logic        reading;
    logic [4:0]  phy, register;
    forever begin
      // preamble of 32 ones, then start
      count = 0;
      frame_bits = '0;
      while (1) begin
        @(posedge mdc);
        if (mdc_rise > 0.0 && $realtime - mdc_rise < 400.0) fail("MDC period below 400 ns");
        if ($realtime - mdc_fall < 160.0) fail("MDC low time below 160 ns");
        if ($realtime - mdio_change < 10.0) fail("MDIO setup before MDC below 10 ns");
        mdc_rise = $realtime;
        frame_bits = {frame_bits[62:0], mdio_line};
        count++;
        if (count >= 34 && frame_bits[33:0] == {32'hFFFF_FFFF, 2'b01}) break;
        if (count >= 34 && frame_bits[1:0] == 2'b01 && frame_bits[33:2] != 32'hFFFF_FFFF)
          fail("MDIO start without a full preamble");
      end
      for (int k = 0; k < 12; k++) begin
        @(posedge mdc);
        if ($realtime - mdc_rise < 400.0) fail("MDC period below 400 ns");
        mdc_rise = $realtime;
        frame_bits = {frame_bits[62:0], mdio_line};
      end
      reading  = frame_bits[11:10] == 2'b10;
      phy      = frame_bits[9:5];
      register = frame_bits[4:0];
      if (frame_bits[11:10] != 2'b10 && frame_bits[11:10] != 2'b01) fail("bad MDIO opcode");
      if (reading) begin
        logic [15:0] value;
        value = phy_registers[phy][register];
        @(posedge mdc);
        mdc_rise = $realtime;
        if (mdio_oe) fail("MDIO still driven in the read turnaround");
        #(MDIO_PHY_DELAY);
        phy_drive = 1'b1;
        phy_value = 1'b0;
        for (int k = 0; k < 16; k++) begin
          @(posedge mdc);
          mdc_rise = $realtime;
          #(MDIO_PHY_DELAY);
          phy_value = value[15 - k];
        end
        @(posedge mdc);
        mdc_rise = $realtime;
        #(MDIO_PHY_DELAY);
        phy_drive = 1'b0;
        phy_value = 1'b1;
        mdio_reads++;
      end else begin
        logic [17:0] rest;
        for (int k = 0; k < 18; k++) begin
          @(posedge mdc);
          mdc_rise = $realtime;
          rest = {rest[16:0], mdio_line};
        end
        if (rest[17:16] != 2'b10) fail("bad MDIO write turnaround");
        phy_registers[phy][register] = rest[15:0];
        mdio_writes++;
      end
    end
  end

  // reload pulse width
  realtime reload_fall = 0.0;
  int      reload_pulses = 0;
  always @(negedge reload_n) reload_fall = $realtime;
  always @(posedge reload_n)
    if (!rst) begin
      reload_pulses++;
      if ($realtime - reload_fall < RELOAD_MIN)
        fail($sformatf("reload_n low for %0.1f ns only", $realtime - reload_fall));
    end

  // pulse outputs
  logic [11:0] soft_reset_seen = '0;
  int          soft_reset_cycles = 0;
  int          retrain_cycles = 0;
  always @(posedge clk) begin
    if (soft_reset != '0) begin
      soft_reset_seen |= soft_reset;
      soft_reset_cycles++;
    end
    if (retrain) retrain_cycles++;
  end

  task automatic wait_mdio_idle();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      spi_read(15'h00A, value);
      tries++;
      if (tries > 200) begin
        fail("MDIO stays busy");
        break;
      end
    end while (value[31]);
  endtask

  // an MDIO read frame, then its data in MDIO_STATUS
  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register_address,
                           input logic [15:0] expected);
    spi_write(15'h009, {1'b1, 1'b1, 4'd0, phy, register_address, 16'h0});
    wait_mdio_idle();
    expect_read(15'h00A, {16'h0, expected}, "MDIO read data");
  endtask

  // engine copies of the offsets, which have no reset
  localparam int      VOLUMES = 32;
  localparam realtime CORE_PERIOD = 11.428;

  logic [31:0] engine_offset [VOLUMES];
  logic [31:0] offset_value [VOLUMES];
  int          offset_writes = 0;
  bit          offset_write_timed = 1'b0;
  realtime     offset_latency_max = 0.0;

  initial
    for (int v = 0; v < VOLUMES; v++) engine_offset[v] = $urandom;

  always @(posedge clk)
    if (!rst && offset_write) begin
      engine_offset[offset_index] = offset_data;
      offset_writes++;
    end

  // the write leaves on the bus at most five core cycles and a synchronizer window after
  // the last SCK edge reaches the pin
  always @(posedge offset_write)
    if (offset_write_timed) begin
      automatic realtime latency = $realtime - final_edge - SCK_IN;
      if (latency > offset_latency_max) offset_latency_max = latency;
      if (latency > 5.125 * CORE_PERIOD)
        fail($sformatf("offset write left %0.1f ns after the last SCK edge", latency));
    end

  // power-on sweep: every engine entry zeroed before the link may train
  bit [VOLUMES-1:0] swept_zero = '0;
  bit               sweep_open = 1'b1;
  int               sweep_cycle = 0;
  int               sweep_length = -1;
  int               sweeps_done = 0;

  always @(posedge clk)
    if (rst) begin
      sweep_open  = 1'b1;
      sweep_cycle = 0;
      swept_zero  = '0;
      if (cfg.link_enable !== 1'b0) fail("link enabled in power-on reset");
    end else if (sweep_open) begin
      sweep_cycle++;
      if (offset_write) begin
        if (offset_data !== '0) fail("the power-on sweep wrote a non-zero offset");
        swept_zero[offset_index] = 1'b1;
      end
      if (cfg.link_enable) begin
        sweep_open   = 1'b0;
        sweep_length = sweep_cycle;
        sweeps_done++;
        if (swept_zero != '1) fail($sformatf("link enabled before the sweep reached every offset: %08h", swept_zero));
        for (int v = 0; v < VOLUMES; v++)
          if (engine_offset[v] !== '0) fail($sformatf("engine offset %0d is %08h when the link is enabled", v, engine_offset[v]));
      end
      if (sweep_cycle > 200) fail("link not enabled after the sweep");
    end

  // tag-error reports and the log model
  tag_report_t model_entry [PORTS][4];
  int unsigned model_count [PORTS];
  longint      last_report [PORTS];
  bit          rate_check = 1'b1;
  bit          commit_check = 1'b1;
  int          queue_most [2] = '{0, 0};
  int          reports_sent = 0;

  function automatic tag_report_t make_report(int p);
    tag_report_t r;
    r.valid    = 1'b1;
    r.port     = 3'(p);
    r.kind     = 2'($urandom_range(1, 2));
    r.cid      = 16'($urandom);
    r.volume   = 5'($urandom);
    r.block    = 16'($urandom);
    r.expected = $urandom;
    r.received = $urandom;
    return r;
  endfunction

  function automatic logic [31:0] report_word(tag_report_t r, int w);
    case (w)
      0:       return {6'd0, r.kind, 3'd0, r.volume, r.cid};
      1:       return {16'd0, r.block};
      2:       return r.expected;
      default: return r.received;
    endcase
  endfunction

  function automatic void model_report(tag_report_t r);
    if (model_count[r.port] < 4) model_entry[r.port][model_count[r.port]] = r;
    if (model_count[r.port] < 32'hFFFF) model_count[r.port]++;
  endfunction

  // one cycle of both report buses, engine 0 serves ports 0 to 3 and engine 1 ports 4 to 7
  task automatic drive_reports(input tag_report_t r0, input tag_report_t r1, input bit to_model = 1'b1);
    @(negedge clk);
    tag_report[0] = r0;
    tag_report[1] = r1;
    if (r0.valid) reports_sent++;
    if (r1.valid) reports_sent++;
    if (to_model && r0.valid) model_report(r0);
    if (to_model && r1.valid) model_report(r1);
  endtask

  task automatic drive_idle();
    drive_reports('0, '0);
  endtask

  task automatic wait_tag_idle();
    repeat (2) @(posedge clk);
    while (dut.taglog.hold || dut.taglog.reporting) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // The queue must take every report, and the stimulus keeps to the engines' rate. A report
  // leaves its queue at most 57 cycles after it arrives: ten on its own, seven reports of six
  // cycles ahead of it, the rest of an error log entry and one SPI operation.
  localparam int REPORT_LATENCY = 57;

  longint tag_cycle = 0;
  longint arrivals [2][$];
  int     report_latency_max = 0;

  always @(posedge clk) begin
    tag_cycle++;
    if (dut.tag_clear) clear_cycle = tag_cycle;
    if (tag_report[0].valid || tag_report[1].valid) report_cycle = tag_cycle;
    if (rst) begin
      arrivals[0].delete();
      arrivals[1].delete();
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (tag_report[e].valid) arrivals[e].push_back(tag_cycle);
        if (dut.taglog.pop[e] && arrivals[e].size() > 0) begin
          automatic int latency = int'(tag_cycle + 1 - arrivals[e].pop_front());
          if (latency > report_latency_max) report_latency_max = latency;
          if (latency > REPORT_LATENCY) fail($sformatf("report left its queue %0d cycles after it arrived", latency));
        end
      end
      for (int e = 0; e < 2; e++) begin
        automatic int held = $countones(dut.taglog.filled[e]);
        if (held > queue_most[e]) queue_most[e] = held;
        if (tag_report[e].valid) begin
          if (!dut.taglog.arrival_ready[e]) fail($sformatf("report queue of engine %0d overflowed", e));
          if (int'(tag_report[e].port) / 4 != e) fail("testbench sent a report to the wrong engine");
          if (rate_check && tag_cycle - last_report[tag_report[e].port] < 65)
            fail($sformatf("testbench sent port %0d two reports %0d cycles apart", tag_report[e].port,
                           tag_cycle - last_report[tag_report[e].port]));
          last_report[tag_report[e].port] = tag_cycle;
        end
      end
    end
  end

  // an entry becomes valid only once its four words are in the memory
  logic [15:0] seen_count [PORTS];

  always @(posedge clk)
    if (!rst && !dut.taglog.init)
      for (int p = 0; p < PORTS; p++) begin
        automatic logic [15:0] c = dut.taglog.counts[p];
        if (commit_check && {1'b0, c} == {1'b0, seen_count[p]} + 17'd1 && c <= 16'd4)
          for (int w = 0; w < 4; w++)
            if (dut.errlog.ram[384 + 16 * p + 4 * (int'(c) - 1) + w] !== report_word(model_entry[p][c - 1], w))
              fail($sformatf("port %0d count moved to %0d before word %0d of its entry was written", p, c, w));
        seen_count[p] = c;
      end

  function automatic logic [14:0] tag_address(int p, int offset);
    return 15'(32'h200 + 32'h20 * p + offset);
  endfunction

  task automatic check_tag_count(int p, input string phase);
    expect_read(tag_address(p, 0), model_count[p], $sformatf("%s: port %0d TAG_LOG_COUNT", phase, p));
  endtask

  task automatic check_tag_log(int p, input string phase);
    check_tag_count(p, phase);
    for (int e = 0; e < 4; e++)
      for (int w = 0; w < 4; w++)
        expect_read(tag_address(p, 16 + 4 * e + w), e < model_count[p] ? report_word(model_entry[p][e], w) : 32'd0,
                    $sformatf("%s: port %0d entry %0d word %0d", phase, p, e, w));
  endtask

  task automatic clear_tag_log(int p, logic [31:0] value);
    spi_write(tag_address(p, 1), value);
    if (value[15:0] == model_count[p][15:0]) model_count[p] = 0;
  endtask

  // count reads while reports arrive, checked only for their timing
  task automatic poll_tag_counts(int reads);
    logic [31:0] value;
    for (int n = 0; n < reads; n++) spi_read(tag_address($urandom_range(0, PORTS - 1), 0), value);
  endtask

  // every port of one engine reports 65 to 90 cycles after its last report
  task automatic random_reports(int engine, int cycles);
    longint next [4];
    for (int k = 0; k < 4; k++) next[k] = tag_cycle + longint'($urandom_range(1, 80));
    repeat (cycles) begin
      tag_report_t r;
      r = '0;
      for (int k = 0; k < 4; k++)
        if (!r.valid && tag_cycle + 1 >= next[k]) begin
          r = make_report(4 * engine + k);
          next[k] = tag_cycle + 1 + longint'($urandom_range(65, 90));
        end
      @(negedge clk);
      tag_report[engine] = r;
      if (r.valid) begin
        reports_sent++;
        model_report(r);
      end
    end
    @(negedge clk);
    tag_report[engine] = '0;
  endtask

  // a clear write that meets a report, the report is driven a set number of cycles after the
  // second last SCK edge is seen
  longint clear_cycle = 0, report_cycle = 0;

  int     race_first_report = 0, race_first_clear = 0, race_same_cycle = 0;
  bit [6:0] race_offsets = '0;

  task automatic race_clear(int p, int delay);
    tag_report_t r;
    logic [31:0] value;
    int unsigned earlier;
    r = make_report(p);
    earlier = model_count[p];
    fork
      spi_write(tag_address(p, 1), earlier);
      begin
        do @(posedge clk); while (!(dut.spi.rise && dut.spi.selected && dut.spi.bit_count == 6'd54));
        repeat (delay) @(negedge clk);
        if (p < 4) drive_reports(r, '0, 1'b0);
        else       drive_reports('0, r, 1'b0);
        drive_idle();
      end
    join
    wait_tag_idle();
    if (report_cycle == clear_cycle) race_same_cycle++;
    if (report_cycle + 3 >= clear_cycle && report_cycle <= clear_cycle + 3)
      race_offsets[int'(report_cycle + 3 - clear_cycle)] = 1'b1;
    spi_read(tag_address(p, 0), value);
    if (value == earlier + 1) begin
      race_first_report++;
      model_report(r);
    end else if (value == 1) begin
      race_first_clear++;
      model_count[p] = 0;
      model_report(r);
    end else
      fail($sformatf("report %0d cycles after a clear of count %0d left count %0d", report_cycle - clear_cycle,
                     earlier, value));
  endtask

  // offsets and the tag-error log
  task automatic test_offsets();
    // offsets after power-on, write and read back
    for (int v = 0; v < VOLUMES; v++) expect_read(15'(32'h040 + v), 32'd0, "REF_OFFSET after power-on");
    offset_write_timed = 1'b1;
    for (int v = 0; v < VOLUMES; v++) begin
      automatic int earlier = offset_writes;
      offset_value[v] = $urandom;
      spi_write(15'(32'h040 + v), offset_value[v]);
      if (offset_writes != earlier + 1) fail($sformatf("REF_OFFSET %0d gave %0d bus writes", v, offset_writes - earlier));
      if (engine_offset[v] !== offset_value[v]) fail($sformatf("engine offset %0d not written", v));
    end
    offset_write_timed = 1'b0;
    for (int v = 0; v < VOLUMES; v++) expect_read(15'(32'h040 + v), offset_value[v], "REF_OFFSET");
    begin
      automatic int earlier = offset_writes;
      spi_write(15'h03F, 32'hFFFF_FFFF);
      spi_write(15'h060, 32'hFFFF_FFFF);
      spi_write(15'h07F, 32'hFFFF_FFFF);
      if (offset_writes != earlier) fail("a write outside REF_OFFSET reached the offset bus");
    end
    expect_read(15'h040, offset_value[0], "REF_OFFSET 0 after nearby writes");
    expect_read(15'h05F, offset_value[31], "REF_OFFSET 31 after nearby writes");
    for (int n = 0; n < PORTS; n++) begin
      expect_read(15'(32'h100 + 32'h20 * n), 32'hA5A5_0000 + 32'(n), "MAC_LOW beside the offsets");
      expect_read(15'(32'h101 + 32'h20 * n), 32'h0000_1230 + 32'(n), "MAC_HIGH beside the offsets");
    end
    $display("offsets done, offset write on the bus at most %0.1f ns after the last SCK edge", offset_latency_max);

  endtask

  task automatic test_tag_log();
    logic [31:0] value;
    // tag log empty after power-on
    for (int p = 0; p < PORTS; p++) check_tag_count(p, "power-on");
    check_tag_log(0, "power-on");
    check_tag_log(7, "power-on");
    expect_read(tag_address(3, 1), 32'd0, "TAG_LOG_CLEAR");
    expect_read(tag_address(3, 2), 32'd0, "tag page offset 0x02");
    expect_read(tag_address(3, 15), 32'd0, "tag page offset 0x0F");

    // log filled past four, count after each report
    for (int n = 0; n < 6; n++) begin
      drive_reports(make_report(2), '0);
      drive_idle();
      wait_tag_idle();
      check_tag_count(2, $sformatf("fill %0d", n + 1));
      if (n == 3) check_tag_log(2, "fill 4");
    end
    check_tag_log(2, "fill 6");
    spi_write(tag_address(2, 0), 32'h0);
    spi_write(tag_address(2, 16), 32'h0);
    check_tag_log(2, "writes to read-only words");

    // both engines in one cycle, then one engine on consecutive cycles
    drive_reports(make_report(1), make_report(6));
    drive_idle();
    wait_tag_idle();
    check_tag_log(1, "both engines");
    check_tag_log(6, "both engines");
    drive_reports('0, make_report(4));
    drive_reports('0, make_report(5));
    drive_reports(make_report(0), make_report(7));
    drive_idle();
    wait_tag_idle();
    for (int p = 0; p < PORTS; p++) check_tag_count(p, "consecutive cycles");
    check_tag_log(5, "consecutive cycles");
    $display("tag log fill done");

    // stale and matching clears
    spi_read(tag_address(3, 0), value);
    drive_reports(make_report(3), '0);
    drive_idle();
    wait_tag_idle();
    clear_tag_log(3, value);
    check_tag_log(3, "stale clear");
    clear_tag_log(3, 32'hABCD_0000 | model_count[3]);
    if (model_count[3] != 0) fail("matching clear not modelled");
    check_tag_log(3, "matching clear");
    clear_tag_log(3, 32'd0);
    check_tag_count(3, "clear of an empty log");
    drive_reports(make_report(3), '0);
    drive_idle();
    wait_tag_idle();
    check_tag_log(3, "report after a clear");
    for (int p = 0; p < PORTS; p++) check_tag_count(p, "after clears");
    $display("tag log clears done");

    // bursts, four ports of each engine in four consecutive cycles and again 65 cycles later,
    // while the framers fill the error log and port registers are written
    for (int p = 0; p < PORTS; p++) clear_tag_log(p, model_count[p]);
    fork
      begin
        for (int round = 0; round < 8; round++) begin
          for (int k = 0; k < 4; k++) drive_reports(make_report(k), make_report(4 + k));
          drive_idle();
          repeat (60) @(negedge clk);
        end
      end
      begin
        for (int p = 0; p < PORTS; p++)
          for (int n = 0; n < 2; n++) pending_entries[p].push_back(make_entry(p, n));
      end
      begin
        for (int n = 0; n < 3; n++) spi_write(15'(32'h100 + 32'h20 * n), 32'h5A5A_0000 + 32'(n));
        poll_tag_counts(3);
      end
    join
    wait_tag_idle();
    repeat (200) @(posedge clk);
    for (int p = 0; p < PORTS; p++) check_tag_log(p, "bursts");
    for (int n = 0; n < 3; n++) expect_read(15'(32'h100 + 32'h20 * n), 32'h5A5A_0000 + 32'(n), "MAC_LOW during the bursts");
    drain_and_check_log(16, "during the bursts");
    $display("tag log bursts done, queues held at most %0d and %0d reports", queue_most[0], queue_most[1]);

    // random reports at the engines' highest rate, with reads
    fork
      begin
        random_reports(0, 3000);
      end
      begin
        random_reports(1, 3000);
      end
      begin
        poll_tag_counts(5);
      end
    join
    wait_tag_idle();
    for (int p = 0; p < PORTS; p++) check_tag_log(p, "random reports");
    $display("tag log random reports done, %0d reports, queues held at most %0d and %0d", reports_sent,
             queue_most[0], queue_most[1]);
    $display("tag log: reports left their queue at most %0d cycles after arrival", report_latency_max);

    // saturation
    commit_check = 1'b0;
    dut.taglog.counts[5] = 16'hFFFD;
    model_count[5] = 32'hFFFD;
    commit_check = 1'b1;
    for (int n = 0; n < 3; n++) begin
      repeat (70) @(posedge clk);
      drive_reports('0, make_report(5));
      drive_idle();
      wait_tag_idle();
      check_tag_count(5, $sformatf("saturation %0d", n));
    end
    check_tag_log(5, "saturated");
    clear_tag_log(5, 32'h0000_FFFF);
    check_tag_log(5, "saturated count cleared");
    $display("tag log saturation done");

    // A report meeting a clear, in both orders. The SPI phase moves the clear by a cycle
    // against the report, so the sweep repeats until the report has come in each cycle from
    // three before the clear to three after it.
    commit_check = 1'b0;
    rate_check = 1'b0;
    for (int attempt = 0; attempt < 96 && !(attempt >= 24 && &race_offsets); attempt++)
      race_clear(attempt % 2 == 0 ? 4 : 1, attempt % 24);
    commit_check = 1'b1;
    rate_check = 1'b1;
    check_tag_log(4, "report meeting a clear");
    check_tag_log(1, "report meeting a clear");
    if (race_first_report == 0 || race_first_clear == 0 || !(&race_offsets))
      fail($sformatf("clear races: %0d report first, %0d clear first, offsets -3 to 3 seen %b", race_first_report,
                     race_first_clear, race_offsets));
    $display("tag log clear races done, %0d report first, %0d clear first, %0d in one cycle", race_first_report,
             race_first_clear, race_same_cycle);

    // a core soft reset leaves the offsets and the log
    begin
      automatic int   earlier = offset_writes;
      automatic logic link_enable = cfg.link_enable;
      spi_write(15'h006, 32'h200);
      repeat (100) @(posedge clk);
      if (offset_writes != earlier) fail("soft reset wrote the offset bus");
      if (cfg.link_enable !== link_enable) fail("soft reset changed link_enable");
    end
    for (int v = 0; v < VOLUMES; v += 7) expect_read(15'(32'h040 + v), offset_value[v], "REF_OFFSET after soft reset");
    for (int p = 0; p < PORTS; p++) check_tag_count(p, "after soft reset");
    check_tag_log(2, "after soft reset");
    $display("soft reset done");
  endtask

  // test sequence
  initial begin
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < PORT_COUNTERS; i++) reference[g][i] = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      visit_age[c] = 0;
      since_visit[c] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      model_count[p] = 0;
      last_report[p] = -1000;
      seen_count[p]  = '0;
    end

    repeat (20) @(posedge clk);
    if (reload_n !== 1'b1) fail("reload_n not high in reset");
    rst = 1'b0;
    repeat (5) @(posedge clk);
    if (cfg.link_enable !== 1'b0) fail("link enabled during the power-on sweep");
    repeat (100) @(posedge clk);
    if (sweeps_done != 1) fail("no power-on sweep");

    // reset values
    if (phy_reset_n !== 1'b0) fail("PHYs not held in reset after power-on");
    if (cfg.enable !== 1'b1 || cfg.link_enable !== 1'b1 || cfg.payload_size !== 11'd1482 ||
        cfg.tag_timeout_us !== 16'd500 || cfg.port_enable !== 8'hFF)
      fail("configuration reset values");
    for (int n = 0; n < PORTS; n++)
      if (port_mac[n] !== {16'h0200, 32'(n)}) fail($sformatf("port %0d MAC reset value", n));

    expect_read(15'h000, 32'h5252_5331, "ID");
    expect_read(15'h001, 32'h0002_0001, "VERSION");
    expect_read(15'h002, 32'h3, "CONTROL");
    expect_read(15'h004, 32'd1482, "PAYLOAD_SIZE");
    expect_read(15'h005, 32'd500, "TAG_TIMEOUT");
    expect_read(15'h006, 32'd0, "SOFT_RESET");
    expect_read(15'h007, 32'd0, "RELOAD");
    expect_read(15'h008, 32'd0, "LINK_CONTROL");
    expect_read(15'h009, 32'd0, "MDIO_COMMAND");
    expect_read(15'h00A, 32'd0, "MDIO_STATUS");
    expect_read(15'h00B, 32'd1, "PHY_RESET");
    for (int i = 0; i < 4; i++) expect_read(15'(16 + i), 32'd0, "link counter");
    expect_read(15'h020, 32'd0, "ERRLOG_COUNT");
    expect_read(15'h021, 32'd0, "ERRLOG_ENTRY0 empty");
    expect_read(15'h025, 32'd0, "ERRLOG_OVERFLOWS");
    for (int n = 0; n < PORTS; n++) begin
      expect_read(15'(32'h100 + 32'h20 * n), 32'(n), "MAC_LOW");
      expect_read(15'(32'h101 + 32'h20 * n), 32'h0200, "MAC_HIGH");
      expect_read(15'(32'h102 + 32'h20 * n), 32'd1, "PORT_CONTROL");
      expect_read(15'(32'h103 + 32'h20 * n), 32'd0, "PORT_STATUS");
      expect_read(15'(32'h108 + 32'h20 * n), 32'd0, "RX_FRAMES");
    end
    $display("reset values done");

    // read-write registers
    spi_write(15'h002, 32'hFFFF_FFFE);
    expect_read(15'h002, 32'h2, "CONTROL");
    if (cfg.enable !== 1'b0 || cfg.link_enable !== 1'b1) fail("CONTROL outputs");
    spi_write(15'h002, 32'h1);
    expect_read(15'h002, 32'h1, "CONTROL");

    spi_write(15'h004, 32'd256);
    expect_read(15'h004, 32'd256, "PAYLOAD_SIZE minimum");
    spi_write(15'h004, 32'd255);
    expect_read(15'h004, 32'd256, "PAYLOAD_SIZE below range ignored");
    spi_write(15'h004, 32'd1483);
    expect_read(15'h004, 32'd256, "PAYLOAD_SIZE above range ignored");
    spi_write(15'h004, 32'h0001_0400);
    expect_read(15'h004, 32'd256, "PAYLOAD_SIZE high bits ignored");
    spi_write(15'h004, 32'd1000);
    expect_read(15'h004, 32'd1000, "PAYLOAD_SIZE");
    if (cfg.payload_size !== 11'd1000) fail("payload_size output");

    spi_write(15'h005, 32'd0);
    expect_read(15'h005, 32'd500, "TAG_TIMEOUT zero ignored");
    spi_write(15'h005, 32'h0001_0000);
    expect_read(15'h005, 32'd500, "TAG_TIMEOUT above range ignored");
    spi_write(15'h005, 32'd65535);
    expect_read(15'h005, 32'd65535, "TAG_TIMEOUT");
    spi_write(15'h005, 32'd1);
    expect_read(15'h005, 32'd65535, "TAG_TIMEOUT one ignored");
    spi_write(15'h005, 32'd2);
    expect_read(15'h005, 32'd2, "TAG_TIMEOUT");
    if (cfg.tag_timeout_us !== 16'd2) fail("tag_timeout output");

    spi_write(15'h00B, 32'h0);
    expect_read(15'h00B, 32'h0, "PHY_RESET");
    repeat (3) @(posedge clk);
    if (phy_reset_n !== 1'b1) fail("phy_reset_n not released");

    for (int n = 0; n < PORTS; n++) begin
      spi_write(15'(32'h100 + 32'h20 * n), 32'hA5A5_0000 + 32'(n));
      spi_write(15'(32'h101 + 32'h20 * n), 32'hFFFF_1230 + 32'(n));
      spi_write(15'(32'h102 + 32'h20 * n), 32'hFFFF_FFF0 + 32'(n % 2));
    end
    for (int n = 0; n < PORTS; n++) begin
      expect_read(15'(32'h100 + 32'h20 * n), 32'hA5A5_0000 + 32'(n), "MAC_LOW");
      expect_read(15'(32'h101 + 32'h20 * n), 32'h0000_1230 + 32'(n), "MAC_HIGH");
      expect_read(15'(32'h102 + 32'h20 * n), 32'(n % 2), "PORT_CONTROL");
      if (port_mac[n] !== {16'h1230 + 16'(n), 32'hA5A5_0000 + 32'(n)}) fail("port_mac output");
    end
    if (cfg.port_enable !== 8'hAA) fail("port_enable output");
    $display("read-write registers done");

    // read-only and unmapped addresses ignore writes
    spi_write(15'h000, 32'h0);
    spi_write(15'h001, 32'h0);
    spi_write(15'h003, 32'hFFFF_FFFF);
    spi_write(15'h00A, 32'hFFFF_FFFF);
    spi_write(15'h010, 32'hFFFF_FFFF);
    spi_write(15'h020, 32'hFFFF_FFFF);
    spi_write(15'h025, 32'hFFFF_FFFF);
    spi_write(15'h108, 32'hFFFF_FFFF);
    spi_write(15'h103, 32'hFFFF_FFFF);
    spi_write(15'h00C, 32'hFFFF_FFFF);
    spi_write(15'h202, 32'h0);
    spi_write(15'h4102, 32'h0);
    expect_read(15'h000, 32'h5252_5331, "ID after write");
    expect_read(15'h001, 32'h0002_0001, "VERSION after write");
    expect_read(15'h010, 32'd0, "LINK_RETRAINS after write");
    expect_read(15'h020, 32'd0, "ERRLOG_COUNT after write");
    expect_read(15'h108, 32'd0, "RX_FRAMES after write");
    expect_read(15'h103, 32'd0, "PORT_STATUS after write");
    expect_read(15'h102, 32'd0, "PORT_CONTROL after unmapped writes");
    expect_read(15'h00C, 32'd0, "unmapped 0x00C");
    expect_read(15'h01F, 32'd0, "unmapped 0x01F");
    expect_read(15'h026, 32'd0, "unmapped 0x026");
    expect_read(15'h0FF, 32'd0, "unmapped 0x0FF");
    expect_read(15'h104, 32'd0, "unmapped port offset 0x04");
    expect_read(15'h11A, 32'd0, "unmapped port offset 0x1A");
    expect_read(15'h060, 32'd0, "unmapped 0x060");
    expect_read(15'h300, 32'd0, "unmapped 0x300");
    expect_read(15'h7FFF, 32'd0, "unmapped 0x7FFF");

    // transactions that end early
    spi_transfer(1'b0, 15'h002, 32'h3, value, 55);
    spi_transfer(1'b0, 15'h002, 32'h3, value, 40);
    spi_transfer(1'b0, 15'h007, 32'h5AFE_B007, value, 55);
    spi_transfer(1'b1, 15'h000, 32'h0, value, 30);
    expect_read(15'h002, 32'h1, "CONTROL after short writes");
    if (reload_pulses != 0 || !reload_n) fail("short RELOAD write acted");

    // status inputs
    pll_lock_tx = 1'b1;
    pll_lock_core = 1'b0;
    pll_lock_link = 1'b1;
    link_up = 1'b1;
    epoch = 2'd2;
    rx_clk_running = 8'h5C;
    link_clk_running = 1'b1;
    for (int n = 0; n < PORTS; n++) open_count[n] = 6'(n * 4 + 3);
    repeat (5) @(posedge clk);
    expect_read(15'h003, 32'h0001_5C2D, "STATUS");
    for (int n = 0; n < PORTS; n++)
      expect_read(15'(32'h103 + 32'h20 * n), {23'd0, rx_clk_running[n], 2'd0, 6'(n * 4 + 3)}, "PORT_STATUS");
    pll_lock_core = 1'b1;
    link_up = 1'b0;
    epoch = 2'd1;
    rx_clk_running = 8'hA3;
    link_clk_running = 1'b0;
    repeat (5) @(posedge clk);
    expect_read(15'h003, 32'h0000_A317, "STATUS");
    $display("read-only registers done");

    // write-only pulses
    soft_reset_seen = '0;
    soft_reset_cycles = 0;
    for (int b = 0; b < 12; b++) begin
      spi_write(15'h006, 32'h1 << b);
      if (soft_reset_seen != 12'(1 << b) || soft_reset_cycles != 1)
        fail($sformatf("SOFT_RESET bit %0d gave %03h over %0d cycles", b, soft_reset_seen, soft_reset_cycles));
      soft_reset_seen = '0;
      soft_reset_cycles = 0;
    end
    spi_write(15'h006, 32'hFFFF_F000);
    if (soft_reset_cycles != 0) fail("SOFT_RESET upper bits acted");
    spi_write(15'h006, 32'h0000_0FFF);
    if (soft_reset_seen != 12'hFFF || soft_reset_cycles != 1) fail("SOFT_RESET all domains");
    expect_read(15'h006, 32'd0, "SOFT_RESET after write");
    expect_read(15'h002, 32'h1, "CONTROL after soft reset");

    retrain_cycles = 0;
    spi_write(15'h008, 32'h2);
    if (retrain_cycles != 0) fail("LINK_CONTROL bit 1 retrained");
    spi_write(15'h008, 32'h1);
    if (retrain_cycles != 1) fail($sformatf("retrain pulse lasted %0d cycles", retrain_cycles));

    // reload key
    spi_write(15'h007, 32'h5AFE_B006);
    spi_write(15'h007, 32'hDAFE_B007);
    spi_write(15'h006, 32'h5AFE_B007 & 32'hFFFF_F000);
    spi_write(15'h017, 32'h5AFE_B007);
    repeat (300) @(posedge clk);
    if (reload_pulses != 0 || !reload_n) fail("wrong key reloaded");
    spi_write(15'h007, 32'h5AFE_B007);
    if (reload_n) fail("right key did not reload");
    repeat (300) @(posedge clk);
    if (reload_pulses != 1 || !reload_n) fail("reload pulse did not end");
    $display("write-only registers done");

    // counters with sparse events and reads while counting
    check_all_counters("at rest");
    stim = STIM_SPARSE;
    for (int n = 0; n < 60; n++) begin
      automatic int g = $urandom_range(0, GROUPS - 1);
      automatic int i = $urandom_range(0, g < PORTS ? PORT_COUNTERS - 1 : LINK_COUNTERS - 1);
      read_counter_counting(g, i);
    end
    stim = STIM_IDLE;
    check_all_counters("after sparse events");
    $display("sparse counting done, %0d pulses", pulses);

    // ecc_corrected in every cycle
    stim = STIM_ECC_EVERY_CYCLE;
    for (int n = 0; n < 40; n++) read_counter_counting(n % PORTS, 10);
    stim = STIM_IDLE;
    check_all_counters("after every-cycle ecc");

    // every counter in every cycle, with the shortest reads that still reach a counter
    stim = STIM_ALL_EVERY_CYCLE;
    for (int n = 0; n < 60; n++) spi_transfer(1'b1, counter_address(n % GROUPS, n % 4), 32'h0, value, 17);
    for (int n = 0; n < 30; n++) read_counter_counting($urandom_range(0, PORTS - 1), $urandom_range(0, 17));
    stim = STIM_IDLE;
    check_all_counters("after every-cycle events on all counters");
    $display("every-cycle counting done, %0d pulses", pulses);

    // wrap at 2^32
    for (int pass = 0; pass < 2; pass++) begin
      dut.counters.count_ram[3 * PORT_COUNTERS + 10] = 32'hFFFF_FFF0;
      repeat (10) @(posedge clk);
    end
    reference[3][10] = 32'hFFFF_FFF0;
    one_group = 3;
    one_index = 10;
    one_left  = 40;
    stim = STIM_ONE;
    repeat (100) @(posedge clk);
    stim = STIM_IDLE;
    repeat (300) @(posedge clk);
    expect_read(counter_address(3, 10), 32'd24, "ECC_CORRECTED after wrap");
    $display("counter wrap done");

    // error log, all framers at once
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 3; n++) pending_entries[p].push_back(make_entry(p, n));
    repeat (400) @(posedge clk);
    for (int k = 0; k < 24; k += 8) begin
      automatic bit [PORTS-1:0] served = '0;
      for (int j = 0; j < 8; j++) served[accepted_port[k + j]] = 1'b1;
      if (served != '1) fail("round-robin order");
    end
    drain_and_check_log(24, "round robin");

    // error log overflow
    for (int n = 0; n < 74; n++) pending_entries[n % 3].push_back(make_entry(n % 3, n));
    repeat (800) @(posedge clk);
    expect_read(15'h025, 32'd10, "ERRLOG_OVERFLOWS");
    expect_read(15'h020, 32'd64, "ERRLOG_COUNT full");
    for (int n = 64; n < 74; n++) begin
      void'(accepted.pop_back());
      void'(accepted_port.pop_back());
    end
    drain_and_check_log(64, "full log");
    spi_write(15'h024, 32'h0);
    expect_read(15'h020, 32'd0, "ERRLOG_COUNT pop when empty");
    expect_read(15'h021, 32'd0, "ERRLOG_ENTRY0 empty");
    expect_read(15'h025, 32'd10, "ERRLOG_OVERFLOWS after draining");

    // error log, entries arriving while entries are popped
    for (int n = 0; n < 6; n++) pending_entries[7 - n].push_back(make_entry(7 - n, n));
    repeat (100) @(posedge clk);
    fork
      drain_and_check_log(6, "interleaved", 1'b0);
      begin
        repeat (2000) @(posedge clk);
        for (int n = 0; n < 4; n++) pending_entries[n].push_back(make_entry(n, n));
      end
    join
    drain_and_check_log(4, "late entries");

    // error log, an entry withdrawn before or in its transfer cycle leaves nothing behind
    for (int state = 2; state <= 3; state++) begin
      withdraw_state = state;
      withdraw_port = 5;
      pending_entries[5].push_back(make_entry(5, state));
      repeat (100) @(posedge clk);
    end
    if (withdrawn != 2) fail("entries were not withdrawn");
    expect_read(15'h020, 32'd0, "ERRLOG_COUNT after a withdrawn entry");
    expect_read(15'h025, 32'd10, "ERRLOG_OVERFLOWS after a withdrawn entry");
    pending_entries[5].push_back(make_entry(5, 2));
    pending_entries[6].push_back(make_entry(6, 3));
    repeat (100) @(posedge clk);
    drain_and_check_log(2, "after a withdrawn entry");
    $display("error log done");

    test_offsets();
    test_tag_log();

    // mdio
    phy_registers[5][2] = 16'h0141;
    phy_registers[7][31] = 16'hBEEF;
    spi_write(15'h009, {1'b1, 1'b0, 4'd0, 5'd9, 5'd4, 16'h1DE1});
    spi_read(15'h00A, value);
    if (!value[31]) fail("MDIO not busy after start");
    spi_write(15'h009, {1'b1, 1'b1, 4'd0, 5'd5, 5'd2, 16'h0});
    wait_mdio_idle();
    if (phy_registers[9][4] !== 16'h1DE1) fail("MDIO write");
    expect_read(15'h009, {1'b0, 1'b0, 4'd0, 5'd9, 5'd4, 16'h1DE1}, "MDIO_COMMAND after write");
    mdio_read(5'd5, 5'd2, 16'h0141);
    mdio_read(5'd7, 5'd31, 16'hBEEF);
    expect_read(15'h009, {1'b0, 1'b1, 4'd0, 5'd7, 5'd31, 16'h0}, "MDIO_COMMAND after read");
    // bit 15 of each of these reads differs from bit 0 of the read before it
    phy_registers[3][1] = 16'h7FFE;
    phy_registers[3][2] = 16'h8001;
    mdio_read(5'd3, 5'd1, 16'h7FFE);
    mdio_read(5'd3, 5'd2, 16'h8001);
    spi_write(15'h009, {1'b0, 1'b0, 4'd0, 5'd1, 5'd1, 16'h5555});
    repeat (3000) @(posedge clk);
    if (mdio_writes != 1 || mdio_reads != 4) fail($sformatf("MDIO frames %0d writes %0d reads", mdio_writes, mdio_reads));
    $display("mdio done");

    // power-on reset after offsets and log entries were written
    rst = 1'b1;
    repeat (20) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    if (cfg.link_enable !== 1'b0) fail("link enabled during the second power-on sweep");
    repeat (100) @(posedge clk);
    if (sweeps_done != 2) fail("no sweep after the second power-on reset");
    for (int v = 0; v < VOLUMES; v++) expect_read(15'(32'h040 + v), 32'd0, "REF_OFFSET after a power-on reset");
    for (int p = 0; p < PORTS; p++) begin
      model_count[p] = 0;
      check_tag_count(p, "after a power-on reset");
    end
    check_tag_log(2, "after a power-on reset");
    expect_read(15'h100, 32'd0, "MAC_LOW after a power-on reset");
    drive_reports(make_report(2), make_report(6));
    drive_idle();
    wait_tag_idle();
    check_tag_log(2, "report after a power-on reset");
    check_tag_log(6, "report after a power-on reset");
    $display("power-on reset done, sweep of %0d cycles", sweep_length);

    // summary
    $display("SPI: %0d reads, MISO moved %0.2f to %0.2f ns after SCK, budget %0.2f ns",
             reads_started, miso_earliest, miso_latest, MISO_VALID);
    $display("SPI: read data registered at most %0d cycles after the last address edge", read_latency_max + 1);
    $display("counters: %0d pulses, longest visit interval %0d cycles, most events between visits %0d",
             pulses, visit_age_max + 1, since_visit_max);
    if (miso_changes == 0) fail("MISO never moved");
    if (failures != 0) $fatal(1, "%0d failures", failures);
    $display("PASS reg_unit_tb");
    $finish;
  end

  initial begin
    #(50_000_000);
    $fatal(1, "time-out");
  end

endmodule
