module rrs_top
  import rrs_pkg::*;
#(
  parameter logic [15:0] BUILD_VERSION = 16'h0002,
  parameter bit          UPDATE_IMAGE  = 1'b0
) (
  input  logic        osc_clk,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        link_rx_clk,
  input  logic        link_rx_frame,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic        link_tx_frame,
  output logic [3:0]  link_tx_data,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reload_n
);

  // clocks and resets
  logic       clk_osc;
  logic       clk_tx;
  logic       clk_tx_shift;
  logic       clk_core;
  logic       eclk_link_tx;
  logic       clk_link_rx;
  logic       clk_link_tx;
  logic [2:0] pll_locked;

  logic [7:0] rst_rx;
  logic       rst_tx;
  logic       rst_core;
  logic       rst_core_por;
  logic       rst_link_rx;
  logic       rst_link_tx;
  logic [7:0] rx_clock_running;
  logic       link_rx_clock_running;

  logic [11:0] soft_reset;
  logic        link_rx_reset_req;

  config_t                cfg;
  logic [PORTS-1:0][47:0] port_mac;
  logic                   retrain;
  logic [PORTS-1:0]       errlog_valid;
  errlog_t [PORTS-1:0]    errlog_entry;
  logic [PORTS-1:0][31:0] errlog_word;
  logic [PORTS-1:0]       errlog_step;
  logic [PORTS-1:0]       errlog_ready;
  logic                   mdio_out;
  logic                   mdio_oe;

  clocks u_clocks (
    .osc_clk,
    .clk_osc,
    .clk_tx,
    .clk_tx_shift,
    .clk_core,
    .eclk_link_tx,
    .pll_locked
  );

  // the host link is held in its retrain reset while CONTROL bit 1 is clear
  reset_ctrl u_reset (
    .clk_osc,
    .pll_locked,
    .clk_rx             (rgmii_rxc),
    .clk_tx,
    .clk_core,
    .clk_link_rx,
    .clk_link_tx,
    .soft_reset_rx      (soft_reset[7:0]),
    .soft_reset_tx      (soft_reset[8]),
    .soft_reset_core    (soft_reset[9]),
    .soft_reset_link_rx (soft_reset[10]),
    .soft_reset_link_tx (soft_reset[11]),
    .link_rx_reset_req  (link_rx_reset_req || !cfg.link_enable),
    .rst_rx,
    .rst_tx,
    .rst_core,
    .rst_core_por,
    .rst_link_rx,
    .rst_link_tx,
    .rx_clock_running,
    .link_rx_clock_running
  );

  // Every unit takes its own copies of the domain resets (reset_copy), which
  // keeps each reset net inside its unit. The MAC makes its copies itself.

  // statistics
  port_stats_t [PORTS-1:0] port_stats;
  link_stats_t             link_stats;

  // ports
  logic [PORTS-1:0]        rxf_valid;
  logic [PORTS-1:0][31:0]  rxf_data;
  logic [PORTS-1:0]        rxf_last;
  logic [PORTS-1:0]        rxf_ready;

  logic [PORTS-1:0]        txb_we;
  logic [PORTS-1:0][9:0]   txb_waddr;
  logic [PORTS-1:0][63:0]  txb_wdata;
  logic [PORTS-1:0][10:0]  txb_commit;
  logic [PORTS-1:0][10:0]  txb_consumed;
  logic [PORTS-1:0]        txb_flush_req;
  logic [PORTS-1:0]        txb_flush_ack;
  logic [PORTS-1:0]        txb_tx_reset;

  logic [PORTS-1:0]        mac_rx_dropped;
  logic [PORTS-1:0]        parser_rx_dropped;

  logic [PORTS-1:0]        cmd_valid;
  logic [PORTS-1:0][35:0]  cmd_word;
  logic [PORTS-1:0]        cmd_take;
  logic [PORTS-1:0]        reject_valid;
  reject_t                 reject [PORTS];
  logic [PORTS-1:0]        reject_ready;
  logic [PORTS-1:0]        cmd_closed;
  logic [PORTS-1:0][5:0]   open_count;

  logic                    link_up;

  // The controller sits far from the MACs, so rst_tx reaches the ports' own
  // copies through one more copy per two ports, which is free to sit near
  // them. Every rst_tx consumer is a MAC, so all still leave reset on one edge.
  logic [PORTS/2-1:0] rst_tx_pair;

  for (genvar g = 0; g < PORTS / 2; g++) begin : g_port_pair
    reset_copy u_tx_relay (.clk(clk_tx), .domain_reset(rst_tx), .rst(rst_tx_pair[g]));
  end

  // rxc[4] on E13 reaches its DCCA through fabric routing, about 1.22 ns later than over a
  // PCLKT wire, so its data wait 49 taps more than the other ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mac_port #(.RX_DELAY_TAPS(p == 4 ? 88 : 39)) u_mac (
      .clk_rx        (rgmii_rxc[p]),
      .clk_tx,
      .clk_tx_shift,
      .clk_core,
      .rst_rx        (rst_rx[p]),
      .rst_tx        (rst_tx_pair[p / 2]),
      .rst_core,
      .rgmii_rxc     (rgmii_rxc[p]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[p]),
      .rgmii_rxd     (rgmii_rxd[4*p +: 4]),
      .rgmii_txc     (rgmii_txc[p]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[p]),
      .rgmii_txd     (rgmii_txd[4*p +: 4]),
      .port_mac      (port_mac[p]),
      .rxf_valid     (rxf_valid[p]),
      .rxf_data      (rxf_data[p]),
      .rxf_last      (rxf_last[p]),
      .rxf_ready     (rxf_ready[p]),
      .txb_we        (txb_we[p]),
      .txb_waddr     (txb_waddr[p]),
      .txb_wdata     (txb_wdata[p]),
      .txb_commit    (txb_commit[p]),
      .txb_consumed  (txb_consumed[p]),
      .txb_flush_req (txb_flush_req[p]),
      .txb_flush_ack (txb_flush_ack[p]),
      .txb_tx_reset  (txb_tx_reset[p]),
      .rx_frame      (port_stats[p].rx_frame),
      .rx_fcs_error  (port_stats[p].rx_fcs_error),
      .rx_dropped    (mac_rx_dropped[p]),
      .tx_frame      (port_stats[p].tx_frame),
      .tx_dropped    (port_stats[p].tx_dropped)
    );

    logic parser_reset;

    reset_copy u_parser_reset (.clk(clk_core), .domain_reset(rst_core), .rst(parser_reset));

    // own copy of link_up, one cycle after the monitor like every other consumer's
    logic parser_link_up;

    (* keep *)
    always_ff @(posedge clk_core)
      parser_link_up <= link_up;

    cmd_parser u_parser (
      .clk_core,
      .rst_core      (parser_reset),
      .rxf_valid     (rxf_valid[p]),
      .rxf_data      (rxf_data[p]),
      .rxf_last      (rxf_last[p]),
      .rxf_ready     (rxf_ready[p]),
      .enable        (cfg.enable),
      .port_enable   (cfg.port_enable[p]),
      .link_up       (parser_link_up),
      .cmd_valid     (cmd_valid[p]),
      .cmd_word      (cmd_word[p]),
      .cmd_take      (cmd_take[p]),
      .reject_valid  (reject_valid[p]),
      .reject        (reject[p]),
      .reject_ready  (reject_ready[p]),
      .cmd_closed    (cmd_closed[p]),
      .open_count    (open_count[p]),
      .cmd_accepted  (port_stats[p].cmd_accepted),
      .cmd_rejected  (port_stats[p].cmd_rejected),
      .rx_dropped    (parser_rx_dropped[p])
    );

    assign port_stats[p].rx_dropped = mac_rx_dropped[p] || parser_rx_dropped[p];
  end

  // request engine
  logic          issue_valid;
  issue_t        issue;
  logic          issue_ready;
  logic          event_valid;
  piece_event_t  event_data;
  logic          event_ready;
  logic [1:0]    epoch;

  logic [PORTS-1:0] head_valid;
  chunk_head_t      head [PORTS];
  logic [PORTS-1:0] head_pop;
  logic [PORTS-1:0] desc_valid;
  cmd_desc_t        desc [PORTS];
  logic [PORTS-1:0] desc_pop;
  logic [PORTS-1:0] abort_command;
  logic [PORTS-1:0] retry;
  logic [PORTS-1:0] stale_piece;
  logic [PORTS-1:0] link_crc_error;
  logic [PORTS-1:0] tag_timeout;

  logic request_reset;
  logic request_reset_por;

  reset_copy u_request_reset (.clk(clk_core), .domain_reset(rst_core), .rst(request_reset));
  reset_copy u_request_reset_por (.clk(clk_core), .domain_reset(rst_core_por), .rst(request_reset_por));

  logic request_link_up;

  (* keep *)
  always_ff @(posedge clk_core)
    request_link_up <= link_up;

  request_engine u_request (
    .clk_core,
    .rst_core       (request_reset),
    .rst_core_por   (request_reset_por),
    .cmd_valid,
    .cmd_word,
    .cmd_take,
    .issue_valid,
    .issue,
    .issue_ready,
    .event_valid,
    .event_data,
    .event_ready,
    .link_up        (request_link_up),
    .head_valid,
    .head,
    .head_pop,
    .desc_valid,
    .desc,
    .desc_pop,
    .abort          (abort_command),
    .tag_timeout_us (cfg.tag_timeout_us),
    .retry,
    .stale_piece,
    .link_crc_error,
    .tag_timeout,
    .epoch
  );

  // host link and reorder slices
  logic [PORTS-1:0] ro_we;
  logic [1:0][11:0] ro_waddr;
  logic [1:0][71:0] ro_wdata;

  host_link u_link (
    .link_rx_clk,
    .link_rx_frame,
    .link_rx_data,
    .link_tx_clk,
    .link_tx_frame,
    .link_tx_data,
    .eclk_link_tx,
    .clk_link_rx,
    .clk_link_tx,
    .clk_core,
    .rst_link_rx,
    .rst_link_tx,
    .rst_core,
    .issue_valid,
    .issue,
    .issue_ready,
    .event_valid,
    .event_data,
    .event_ready,
    .epoch,
    .link_up,
    .retrain           (retrain),
    .link_rx_reset_req,
    .link_stats,
    .ro_we,
    .ro_waddr,
    .ro_wdata
  );

  logic [PORTS-1:0]       slice_rd_en;
  logic [1:0][11:0]       slice_raddr;
  logic [71:0]            slice_rd_data [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_slice
    reorder_slice u_slice (
      .clk_link_rx,
      .we      (ro_we[p]),
      .waddr   (ro_waddr[p / PORTS_PER_ENGINE]),
      .wdata   (ro_wdata[p / PORTS_PER_ENGINE]),
      .clk_core,
      .rd_en   (slice_rd_en[p]),
      .raddr   (slice_raddr[p / PORTS_PER_ENGINE]),
      .rd_data (slice_rd_data[p])
    );
  end

  // offset write bus and tag reports between the register unit and both engines
  // The engines' bus registers take the register unit's copy of the power-on reset,
  // which runs beside the bus.
  logic        regs_reset_por;
  logic        offset_write;
  logic [4:0]  offset_index;
  logic [31:0] offset_data;
  tag_report_t tag_report [2];

  // engines, packetizers and framers
  for (genvar e = 0; e < 2; e++) begin : g_engine
    localparam int BASE = e * PORTS_PER_ENGINE;

    chunk_head_t      engine_head [4];
    cmd_desc_t        engine_desc [4];
    logic [71:0]      engine_rd_data [4];
    logic [47:0]      engine_mac [4];
    logic [3:0][10:0] ring_free;

    pi_pkg::pi_entry_t entry;
    logic              entry_valid;
    logic              entry_ready;
    pi_pkg::frame_op_t op;
    logic [3:0]        op_valid;
    logic [3:0]        op_ready;

    logic [3:0] guard_error;
    logic [3:0] ref_tag_error;
    logic [3:0] app_tag_error;
    logic [3:0] ecc_corrected;
    logic [3:0] ecc_uncorrectable;

    for (genvar i = 0; i < 4; i++) begin : g_map
      assign engine_head[i]    = head[BASE + i];
      assign engine_desc[i]    = desc[BASE + i];
      assign engine_rd_data[i] = slice_rd_data[BASE + i];
      assign engine_mac[i]     = port_mac[BASE + i];
    end

    logic engine_reset;
    logic packetizer_reset;

    reset_copy u_engine_reset (.clk(clk_core), .domain_reset(rst_core), .rst(engine_reset));
    reset_copy u_packetizer_reset (.clk(clk_core), .domain_reset(rst_core), .rst(packetizer_reset));

    logic engine_link_up;

    (* keep *)
    always_ff @(posedge clk_core)
      engine_link_up <= link_up;

    pi_engine #(.ENGINE(1'(e))) u_engine (
      .clk_core,
      .rst_core          (engine_reset),
      .rst_core_por      (regs_reset_por),
      .link_up           (engine_link_up),
      .head_valid        (head_valid[BASE +: 4]),
      .head              (engine_head),
      .head_pop          (head_pop[BASE +: 4]),
      .desc_valid        (desc_valid[BASE +: 4]),
      .desc              (engine_desc),
      .desc_pop          (desc_pop[BASE +: 4]),
      .abort             (abort_command[BASE +: 4]),
      .rd_en             (slice_rd_en[BASE +: 4]),
      .raddr             (slice_raddr[e]),
      .rd_data           (engine_rd_data),
      .ring_free,
      .out_valid         (entry_valid),
      .out               (entry),
      .out_ready         (entry_ready),
      .guard_error,
      .ref_tag_error,
      .app_tag_error,
      .ecc_corrected,
      .ecc_uncorrectable,
      .offset_write,
      .offset_index,
      .offset_data,
      .report_valid      (tag_report[e].valid),
      .report_port       (tag_report[e].port),
      .report_kind       (tag_report[e].kind),
      .report_cid        (tag_report[e].cid),
      .report_volume     (tag_report[e].volume),
      .report_block      (tag_report[e].block),
      .report_expected   (tag_report[e].expected),
      .report_received   (tag_report[e].received)
    );

    packetizer u_packetizer (
      .clk_core,
      .rst_core     (packetizer_reset),
      .payload_size (cfg.payload_size),
      .port_mac     (engine_mac),
      .in_valid     (entry_valid),
      .in           (entry),
      .in_ready     (entry_ready),
      .op_valid,
      .op,
      .op_ready
    );

    for (genvar i = 0; i < 4; i++) begin : g_framer
      localparam int P = BASE + i;

      logic framer_reset;

      reset_copy u_framer_reset (.clk(clk_core), .domain_reset(rst_core), .rst(framer_reset));

      logic framer_link_up;

      (* keep *)
      always_ff @(posedge clk_core)
        framer_link_up <= link_up;

      resp_framer #(.PORT(3'(P))) u_framer (
        .clk_core,
        .rst_core      (framer_reset),
        .port_mac      (port_mac[P]),
        .link_up       (framer_link_up),
        .op_valid      (op_valid[i]),
        .op,
        .op_ready      (op_ready[i]),
        .reject_valid  (reject_valid[P]),
        .reject        (reject[P]),
        .reject_ready  (reject_ready[P]),
        .cmd_closed    (cmd_closed[P]),
        .txb_we        (txb_we[P]),
        .txb_waddr     (txb_waddr[P]),
        .txb_wdata     (txb_wdata[P]),
        .txb_commit    (txb_commit[P]),
        .txb_consumed  (txb_consumed[P]),
        .txb_flush_req (txb_flush_req[P]),
        .txb_flush_ack (txb_flush_ack[P]),
        .txb_tx_reset  (txb_tx_reset[P]),
        .ring_free     (ring_free[i]),
        .data_frame    (port_stats[P].data_frame),
        .status_frame  (port_stats[P].status_frame),
        .errlog_valid  (errlog_valid[P]),
        .errlog        (errlog_entry[P]),
        .errlog_ready  (errlog_ready[P])
      );

      errlog_port u_errlog_port (
        .clk   (clk_core),
        .entry (errlog_entry[P]),
        .step  (errlog_step[P]),
        .word  (errlog_word[P])
      );

      assign port_stats[P].guard_error       = guard_error[i];
      assign port_stats[P].ref_tag_error     = ref_tag_error[i];
      assign port_stats[P].app_tag_error     = app_tag_error[i];
      assign port_stats[P].ecc_corrected     = ecc_corrected[i];
      assign port_stats[P].ecc_uncorrectable = ecc_uncorrectable[i];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_request_stats
    assign port_stats[p].retry          = retry[p];
    assign port_stats[p].stale_piece    = stale_piece[p];
    assign port_stats[p].link_crc_error = link_crc_error[p];
    assign port_stats[p].tag_timeout    = tag_timeout[p];
  end

  // registers
  reset_copy u_regs_reset_por (.clk(clk_core), .domain_reset(rst_core_por), .rst(regs_reset_por));

  logic regs_link_up;

  (* keep *)
  always_ff @(posedge clk_core)
    regs_link_up <= link_up;

  reg_unit #(
    .BUILD_VERSION (BUILD_VERSION),
    .UPDATE_IMAGE  (UPDATE_IMAGE)
  ) u_regs (
    .clk_core,
    .rst_core_por     (regs_reset_por),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .cfg,
    .port_mac,
    .pll_lock_tx      (pll_locked[0]),
    .pll_lock_core    (pll_locked[1]),
    .pll_lock_link    (pll_locked[2]),
    .rx_clk_running   (rx_clock_running),
    .link_clk_running (link_rx_clock_running),
    .link_up          (regs_link_up),
    .epoch,
    .open_count,
    .port_stats,
    .link_stats,
    .errlog_valid,
    .errlog_data      (errlog_word),
    .errlog_step,
    .errlog_ready,
    .offset_write,
    .offset_index,
    .offset_data,
    .report_valid     ({tag_report[1].valid, tag_report[0].valid}),
    .report_port      ({tag_report[1].port, tag_report[0].port}),
    .report_kind      ({tag_report[1].kind, tag_report[0].kind}),
    .report_cid       ({tag_report[1].cid, tag_report[0].cid}),
    .report_volume    ({tag_report[1].volume, tag_report[0].volume}),
    .report_block     ({tag_report[1].block, tag_report[0].block}),
    .report_expected  ({tag_report[1].expected, tag_report[0].expected}),
    .report_received  ({tag_report[1].received, tag_report[0].received}),
    .soft_reset,
    .retrain,
    .reload_n,
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in          (mdio),
    .phy_reset_n
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;


endmodule
