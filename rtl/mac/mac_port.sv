module mac_port #(
  parameter int RX_DELAY_TAPS = 39
) (
  input  logic        clk_rx,
  input  logic        clk_tx,
  input  logic        clk_tx_shift,
  input  logic        clk_core,
  input  logic        rst_rx,
  input  logic        rst_tx,
  input  logic        rst_core,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  input  logic [47:0] port_mac,
  output logic        rxf_valid,
  output logic [31:0] rxf_data,
  output logic        rxf_last,
  input  logic        rxf_ready,

  input  logic        txb_we,
  input  logic [9:0]  txb_waddr,
  input  logic [63:0] txb_wdata,
  input  logic [10:0] txb_commit,
  output logic [10:0] txb_consumed,
  input  logic        txb_flush_req,
  output logic        txb_flush_ack,
  output logic        txb_tx_reset,

  output logic        rx_frame,
  output logic        rx_fcs_error,
  output logic        rx_dropped,
  output logic        tx_frame,
  output logic        tx_dropped
);

  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;
  logic [7:0] tx_byte;
  logic       tx_en;

  // rxc reaches the logic as clk_rx
  /* verilator lint_off UNUSEDSIGNAL */
  logic rxc_unused;
  assign rxc_unused = rgmii_rxc;
  /* verilator lint_on UNUSEDSIGNAL */

  // receive pins, the input delay balances the rxc insertion delay on the primary net
  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  // The delay is given in taps, because read_slang puts the default DEL_VALUE of 0 on every
  // DELAYG and nextpnr-ecp5 takes any DEL_VALUE over the taps of the mode. 39 taps is what
  // nextpnr-ecp5 sets for SCLK_CENTERED.
  for (genvar i = 0; i < 5; i++) begin : rx_io
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay (.A(rx_pins[i]), .Z(rx_delayed[i]));
    IDDRX1F iddr (.D(rx_delayed[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  mac_port_logic port_logic (
    .clk_rx(clk_rx), .clk_tx(clk_tx), .clk_core(clk_core),
    .rst_rx(rst_rx), .rst_tx(rst_tx), .rst_core(rst_core),
    .rx_rise(rx_rise), .rx_fall(rx_fall), .tx_byte(tx_byte), .tx_en(tx_en),
    .port_mac(port_mac),
    .rxf_valid(rxf_valid), .rxf_data(rxf_data), .rxf_last(rxf_last), .rxf_ready(rxf_ready),
    .txb_we(txb_we), .txb_waddr(txb_waddr), .txb_wdata(txb_wdata), .txb_commit(txb_commit),
    .txb_consumed(txb_consumed), .txb_flush_req(txb_flush_req), .txb_flush_ack(txb_flush_ack),
    .txb_tx_reset(txb_tx_reset),
    .rx_frame(rx_frame), .rx_fcs_error(rx_fcs_error), .rx_dropped(rx_dropped),
    .tx_frame(tx_frame), .tx_dropped(tx_dropped));

  // transmit pins, txc from the +90 degree clock sits in the middle of the data eye
  for (genvar i = 0; i < 4; i++) begin : tx_io
    ODDRX1F oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F ctl_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));
  ODDRX1F clock_oddr (.SCLK(clk_tx_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
