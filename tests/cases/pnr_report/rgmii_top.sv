// the eight receive ports of rrs_top with their I/O cells and input delays as in mac_port, each
// folded into one output so that synthesis keeps them
module rgmii_top (
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_tx_ctl
);

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [4:0] pins, delayed, rise, fall;
    logic       fold;

    assign pins = {rgmii_rx_ctl[port], rgmii_rxd[4 * port +: 4]};

    for (genvar i = 0; i < 5; i++) begin : g_pin
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(port == 4 ? 88 : 39)) delay (.A(pins[i]), .Z(delayed[i]));
      IDDRX1F iddr (.D(delayed[i]), .SCLK(rgmii_rxc[port]), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end

    always_ff @(posedge rgmii_rxc[port]) fold <= ^{rise, fall};
    assign rgmii_tx_ctl[port] = fold;
  end

endmodule
