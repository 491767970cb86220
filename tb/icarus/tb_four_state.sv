`timescale 1ns/1ps

module tb_four_state;

  logic        osc_clk = 1'b0;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = '0;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;
  logic        link_rx_clk = 1'b0;
  logic        link_rx_frame = 1'b0;
  logic [15:0] link_rx_data = '0;
  wire         link_tx_clk;
  wire         link_tx_frame;
  wire  [3:0]  link_tx_data;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         reload_n;

  // board pull-up, so a released MDIO reads high and only a driven X shows
  pullup (mdio);

  rrs_top dut (.*);

  // clocks
  always #20 osc_clk = !osc_clk;

  for (genvar p = 0; p < 8; p++) begin : g_rxc
    initial begin
      #(3.1 + 0.9 * p);
      forever #4 rgmii_rxc[p] = !rgmii_rxc[p];
    end
  end

  // host link clock running, every lane at IDLE
  initial begin
    #1.3;
    forever #(10.0 / 6.0) link_rx_clk = !link_rx_clk;
  end

  // control outputs
  wire [22:0] control = {rgmii_txc, rgmii_tx_ctl, link_tx_clk, link_tx_frame,
                         mdc, phy_reset_n, spi_miso, reload_n, mdio};

  bit armed = 1'b0;
  int failures = 0;

  task automatic report_unknown(input string when);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns %s: rgmii_txc %b rgmii_tx_ctl %b link_tx_clk %b link_tx_frame %b mdc %b phy_reset_n %b spi_miso %b reload_n %b mdio %b",
               $realtime, when, rgmii_txc, rgmii_tx_ctl, link_tx_clk, link_tx_frame, mdc,
               phy_reset_n, spi_miso, reload_n, mdio);
  endtask

  // a value is judged 1 ps after it changes, so that a zero-delay race inside one time step does not count
  always @(control) begin
    if (armed) begin
      #0.001;
      if (^control === 1'bx) report_unknown("unknown after a change");
    end
  end

  always #1 begin
    if (armed && ^control === 1'bx) report_unknown("unknown at a sample");
  end

  // the window must see the forwarded clocks run
  int txc_edges = 0;
  int link_clock_edges = 0;
  always @(posedge rgmii_txc[0]) if (armed) txc_edges++;
  always @(posedge link_tx_clk) if (armed) link_clock_edges++;

  // spi read, mode 0 at 10 MHz, MISO taken just before each rising edge
  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] mosi;
    logic [55:0] miso;
    mosi = {1'b1, address, 40'd0};
    spi_cs_n = 1'b0;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      spi_mosi = mosi[bit_index];
      #50;
      miso[bit_index] = spi_miso;
      spi_sck = 1'b1;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
    data = miso[31:0];
  endtask

  // reset release, then the checked window
  logic [31:0] id;
  logic [31:0] version;
  bit          update_image;
  real         released;

  initial begin
    fork
      begin
        wait (dut.rst_core_por === 1'b0 && dut.rst_core === 1'b0 && dut.rst_tx === 1'b0 &&
              dut.rst_link_tx === 1'b0 && dut.rst_rx === 8'h00);
        released = $realtime;
      end
      begin
        #20000;
        $display("ERROR power-on reset not released after 20 us");
        $display("FAIL tb_four_state");
        $finish;
      end
    join_any
    disable fork;
    $display("domain resets released at %0.1f ns", released);

    armed = 1'b1;
    #0.001;
    if (^control === 1'bx) report_unknown("unknown at reset release");

    #2000;
    spi_read(15'h000, id);
    if (id !== 32'h52525331) begin
      failures++;
      $display("ERROR ID reads %h, expected 52525331", id);
    end

    // VERSION bit 0 tells the update image from the golden one
    update_image = $test$plusargs("update_image");
    spi_read(15'h001, version);
    $display("VERSION reads %h", version);
    if (version[0] !== update_image || ^version === 1'bx) begin
      failures++;
      $display("ERROR VERSION bit 0 is %b, expected %b", version[0], update_image);
    end
    #10000;

    if (txc_edges < 1000 || link_clock_edges < 1000) begin
      failures++;
      $display("ERROR forwarded clocks idle: %0d rgmii_txc[0] and %0d link_tx_clk edges", txc_edges,
               link_clock_edges);
    end
    $display("control outputs checked for %0.1f us after reset release, %0d failures",
             ($realtime - released) / 1000.0, failures);
    if (failures == 0) $display("PASS tb_four_state");
    else $display("FAIL tb_four_state");
    $finish;
  end

endmodule
