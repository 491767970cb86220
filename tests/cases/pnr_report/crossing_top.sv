module crossing_top (
  input  logic       osc_clk,
  input  logic [1:0] rgmii_rxc,
  input  logic       link_rx_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       reload_n,
  output logic       mdc,
  output logic       phy_reset_n
);

  // clocks as in rrs_top
  logic       clk_osc, clk_tx, clk_tx_shift, clk_core, eclk_link_tx;
  logic [2:0] pll_locked;
  logic       eclk_rx, eclk_tx, clk_link_rx, clk_link_tx;
  logic       rst_link_rx, rst_link_tx, rst_core, rst_core_por, rst_tx;
  logic [7:0] rst_rx;

  clocks clocks (
    .osc_clk, .clk_osc, .clk_tx, .clk_tx_shift, .clk_core, .eclk_link_tx, .pll_locked
  );

  // With no DDR cells to pull them, the edge clock cells are placed by hand
  // in banks 6 and 3, where the full design has them.
  (* BEL = "X0/Y47/ECLKSYNC0_BK6" *)
  ECLKSYNCB rx_eclk_sync (.ECLKI(link_rx_clk), .STOP(1'b0), .ECLKO(eclk_rx));
  (* BEL = "X0/Y46/CLKDIV0" *)
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(eclk_rx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_rx));
  (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
  ECLKSYNCB tx_eclk_sync (.ECLKI(eclk_link_tx), .STOP(1'b0), .ECLKO(eclk_tx));
  (* BEL = "X126/Y46/CLKDIV0" *)
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(eclk_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_tx));

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl resets (
    .clk_osc, .pll_locked,
    .clk_rx({{7{rgmii_rxc[1]}}, rgmii_rxc[0]}), .clk_tx, .clk_core, .clk_link_rx, .clk_link_tx,
    .soft_reset_rx('0), .soft_reset_tx(1'b0), .soft_reset_core(1'b0),
    .soft_reset_link_rx(1'b0), .soft_reset_link_tx(1'b0), .link_rx_reset_req(1'b0),
    .rst_rx, .rst_tx, .rst_core, .rst_core_por, .rst_link_rx, .rst_link_tx,
    .rx_clock_running(), .link_rx_clock_running()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // core traffic source
  logic [31:0] core_lfsr;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) core_lfsr <= 32'h1;
    else          core_lfsr <= {core_lfsr[30:0], core_lfsr[31] ^ core_lfsr[21] ^ core_lfsr[1] ^ core_lfsr[0]};

  // issue fifo, core to link rx
  logic        issue_valid, issue_ready;
  logic [15:0] issue_data;

  cdc_fifo #(.WIDTH(16), .ADDR_BITS(2)) issue_fifo (
    .wclk(clk_core), .wrst(rst_core), .w_valid(core_lfsr[3]), .w_data(core_lfsr[15:0]), .w_ready(),
    .rclk(clk_link_rx), .rrst(rst_link_rx), .r_valid(issue_valid), .r_data(issue_data),
    .r_ready(issue_ready)
  );

  // request fifo, link rx to link tx
  logic        request_valid;
  logic [15:0] request_data;
  logic [15:0] link_tx_fold;

  cdc_fifo #(.WIDTH(16), .ADDR_BITS(2)) request_fifo (
    .wclk(clk_link_rx), .wrst(rst_link_rx), .w_valid(issue_valid), .w_data(issue_data),
    .w_ready(issue_ready),
    .rclk(clk_link_tx), .rrst(rst_link_tx), .r_valid(request_valid), .r_data(request_data),
    .r_ready(1'b1)
  );

  always_ff @(posedge clk_link_tx or posedge rst_link_tx)
    if (rst_link_tx)        link_tx_fold <= '0;
    else if (request_valid) link_tx_fold <= link_tx_fold ^ request_data;

  // piece event fifo, link rx to core, in block RAM
  logic [35:0] event_data;
  logic        event_valid;
  logic [35:0] core_fold;

  cdc_fifo #(.WIDTH(36), .ADDR_BITS(9)) event_fifo (
    .wclk(clk_link_rx), .wrst(rst_link_rx), .w_valid(issue_valid && issue_ready),
    .w_data({issue_data[3:0], issue_data, issue_data}), .w_ready(),
    .rclk(clk_core), .rrst(rst_core), .r_valid(event_valid), .r_data(event_data),
    .r_ready(core_lfsr[7])
  );

  // port address handshake, core to rx 0
  logic [47:0] port_mac;
  logic        port_mac_valid;
  logic [47:0] rx_fold;

  cdc_handshake #(.WIDTH(48)) mac_cross (
    .src_clk(clk_core), .src_rst(rst_core), .src_data({core_lfsr[15:0], core_lfsr}),
    .src_valid(core_lfsr[5]), .src_ready(),
    .dst_clk(rgmii_rxc[0]), .dst_rst(rst_rx[0]), .dst_data(port_mac), .dst_valid(port_mac_valid)
  );

  always_ff @(posedge rgmii_rxc[0] or posedge rst_rx[0])
    if (rst_rx[0])           rx_fold <= '0;
    else if (port_mac_valid) rx_fold <= rx_fold ^ port_mac;

  // statistics event, rx 0 to core
  logic [3:0] rx_count;
  logic       rx_event;

  always_ff @(posedge rgmii_rxc[0] or posedge rst_rx[0])
    if (rst_rx[0]) rx_count <= '0;
    else           rx_count <= rx_count + 1'b1;

  cdc_pulse event_cross (
    .src_clk(rgmii_rxc[0]), .src_rst(rst_rx[0]), .src_pulse(rx_count == 4'd15 && rx_fold[0]),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(rx_event)
  );

  // spi pins, oversampled
  logic [2:0] spi_seen;

  cdc_sync #(.WIDTH(3)) pin_sync (
    .clk(clk_core), .rst(rst_core), .d({spi_sck, spi_cs_n, spi_mosi}), .q(spi_seen)
  );

  // outputs
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) core_fold <= '0;
    else          core_fold <= core_fold ^ (event_valid ? event_data : '0) ^ {33'd0, spi_seen} ^
                               {35'd0, rx_event};

  always_ff @(posedge clk_core) spi_miso <= ^core_fold;
  always_ff @(posedge clk_link_tx) reload_n <= ^link_tx_fold;
  always_ff @(posedge rgmii_rxc[0]) phy_reset_n <= ^rx_fold;
  always_ff @(posedge clk_core) mdc <= core_lfsr[9];

endmodule
