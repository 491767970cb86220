`timescale 1ns/1ps

module tb_top #(
  parameter int OFFSET_READ_LEAD = 39
) (
  input  logic        osc_clk,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        mdc,
  input  logic        mdio_pull_low,
  output logic        mdio_level,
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
  output logic        reload_n,

  output logic [7:0]  probe_rst_rx,
  output logic        probe_rst_tx,
  output logic        probe_rst_core,
  output logic        probe_rst_link_rx,
  output logic        probe_rst_link_tx,
  output logic [7:0]  probe_unit_rst_rx,
  output logic        probe_unit_rst_core,
  output logic [7:0]  probe_cmd_taken,
  output logic [7:0]  probe_cmd_accepted,
  output logic [7:0]  probe_cmd_rejected,
  output logic [7:0]  probe_event,
  output logic [7:0]  probe_head,
  output logic [7:0]  probe_read,
  output logic [7:0]  probe_pop,
  output logic [7:0]  probe_commit
);

  // MDIO is open drain with a board pull-up
  wire mdio;
  pullup (mdio);
  assign mdio = mdio_pull_low ? 1'b0 : 1'bz;
  assign mdio_level = mdio;

  rrs_top dut (
    .osc_clk       (osc_clk),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .link_rx_clk   (link_rx_clk),
    .link_rx_frame (link_rx_frame),
    .link_rx_data  (link_rx_data),
    .link_tx_clk   (link_tx_clk),
    .link_tx_frame (link_tx_frame),
    .link_tx_data  (link_tx_data),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .reload_n      (reload_n)
  );

  // domain resets, so that a test can place an access in the first cycle after one ends
  assign probe_rst_rx      = dut.rst_rx;
  assign probe_rst_tx      = dut.rst_tx;
  assign probe_rst_core    = dut.rst_core;
  assign probe_rst_link_rx = dut.rst_link_rx;
  assign probe_rst_link_tx = dut.rst_link_tx;

  // Units leave reset through their own copies two domain cycles after the
  // controller, so an access is timed from one of those copies: each port's
  // receive MAC, and port 0's command parser.
  // The synthesized netlist has no unit scopes, so its build takes the
  // controller's outputs. The reset tests that need the copies do not run on it.
`ifdef NETLIST
  assign probe_unit_rst_rx   = dut.rst_rx;
  assign probe_unit_rst_core = dut.rst_core;
`else
  for (genvar p = 0; p < 8; p++) begin : g_probe
    assign probe_unit_rst_rx[p] = dut.g_port[p].u_mac.port_logic.rx_reset;
  end
  assign probe_unit_rst_core = dut.g_port[0].parser_reset;
`endif
  // a command handed from the parser to the request engine, for the turnaround figures
  assign probe_cmd_taken = dut.cmd_valid & dut.cmd_take;

  // The parser's verdict, which the testbench follows for a command that ends inside
  // the window after a status frame. The netlist keeps no port statistics by name, so
  // there the probe stays low and such a command fails for want of a verdict.
`ifdef NETLIST
  assign probe_cmd_accepted = '0;
  assign probe_cmd_rejected = '0;
`else
  for (genvar p = 0; p < 8; p++) begin : g_probe_verdict
    assign probe_cmd_accepted[p] = dut.port_stats[p].cmd_accepted;
    assign probe_cmd_rejected[p] = dut.port_stats[p].cmd_rejected;
  end
`endif

  // A chunk's way from its last piece to the TX frame buffer, for the turnaround
  // figures of the rate runs: the piece event taken by the request engine, the head
  // shown to the PI engine, the engine reading the slice, the pop and the commit.
`ifdef NETLIST
  assign probe_event  = '0;
  assign probe_head   = '0;
  assign probe_read   = '0;
  assign probe_pop    = '0;
  assign probe_commit = '0;
`else
  logic [7:0][10:0] commit_last;

  always_ff @(posedge dut.clk_core)
    commit_last <= dut.txb_commit;

  for (genvar p = 0; p < 8; p++) begin : g_probe_trace
    assign probe_event[p]  = dut.event_valid && dut.event_ready && dut.event_data.tag[8:6] == 3'(p);
    assign probe_commit[p] = dut.txb_commit[p] != commit_last[p];
  end
  assign probe_head = dut.head_valid;
  assign probe_read = dut.slice_rd_en;
  assign probe_pop  = dut.head_pop;
`endif

`ifndef NETLIST
  // Each engine must read a command's offset at least OFFSET_READ_LEAD core cycles after
  // the parser accepted the command, which leaves an offset write time to reach both
  // engines before any command that arrives after it.
  longint core_cycle = 0;
  longint offset_read_shortest = -1;
  int     offset_reads = 0;

  always @(posedge dut.clk_core)
    core_cycle <= core_cycle + 1;

  for (genvar p = 0; p < 8; p++) begin : g_offset_read
    longint accepted [$];

    always @(posedge dut.clk_core)
      if (dut.rst_core)
        accepted.delete();
      else begin
        if (dut.g_port[p].u_parser.verdict_accept)
          accepted.push_back(core_cycle);
        if (dut.g_engine[p / 4].u_engine.r_offset_load && dut.g_engine[p / 4].u_engine.r_port == 2'(p % 4)) begin
          if (accepted.size() == 0)
            $error("port %0d: offset read without an accepted command", p);
          else begin
            longint lead;
            lead = core_cycle - 1 - accepted.pop_front();
            offset_reads++;
            if (offset_read_shortest < 0 || lead < offset_read_shortest)
              offset_read_shortest = lead;
            if (lead < longint'(OFFSET_READ_LEAD))
              $error("port %0d: offset read %0d core cycles after the command was accepted", p, lead);
          end
        end
      end
  end

  final
    if (offset_reads != 0)
      $display("offset reads: %0d, the shortest %0d core cycles after acceptance", offset_reads,
               offset_read_shortest);
`endif

endmodule
