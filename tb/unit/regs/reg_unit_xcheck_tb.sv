`timescale 1ns/1ps

module reg_unit_xcheck_tb;
  import rrs_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.714 clk = !clk;

  config_t                cfg;
  logic [PORTS-1:0][47:0] port_mac;
  logic [PORTS-1:0]       errlog_ready;
  logic [11:0]            soft_reset;
  logic                   spi_miso, retrain, reload_n, mdc, mdio_out, mdio_oe, phy_reset_n;
  logic                   offset_write;
  logic [4:0]             offset_index;
  logic [31:0]            offset_data;

  reg_unit dut (
    .clk_core         (clk),
    .rst_core_por     (rst),
    .spi_sck          (1'b0),
    .spi_cs_n         (1'b1),
    .spi_mosi         (1'b0),
    .spi_miso         (spi_miso),
    .cfg              (cfg),
    .port_mac         (port_mac),
    .pll_lock_tx      (1'b1),
    .pll_lock_core    (1'b1),
    .pll_lock_link    (1'b1),
    .rx_clk_running   ('1),
    .link_clk_running (1'b1),
    .link_up          (1'b0),
    .epoch            (2'd0),
    .open_count       ('0),
    .port_stats       ('0),
    .link_stats       ('0),
    .errlog_valid     ('0),
    .errlog_data      ('0),
    .errlog_step      (),
    .errlog_ready     (errlog_ready),
    .soft_reset       (soft_reset),
    .retrain          (retrain),
    .reload_n         (reload_n),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (1'b1),
    .phy_reset_n      (phy_reset_n),
    .offset_write     (offset_write),
    .offset_index     (offset_index),
    .offset_data      (offset_data),
    .report_valid     ('0),
    .report_port      ('0),
    .report_kind      ('0),
    .report_cid       ('0),
    .report_volume    ('0),
    .report_block     ('0),
    .report_expected  ('0),
    .report_received  ('0)
  );

  localparam int WIDTH = $bits(config_t) + PORTS * 48 + PORTS + 12 + 7 + 38;

  logic [WIDTH-1:0] outputs;
  assign outputs = {cfg, port_mac, errlog_ready, soft_reset, spi_miso, retrain, reload_n, mdc,
                    mdio_out, mdio_oe, phy_reset_n, offset_write, offset_index, offset_data};

  function automatic int unknown_bits(logic [WIDTH-1:0] value);
    int count;
    count = 0;
    for (int k = 0; k < WIDTH; k++)
      if (value[k] !== 1'b0 && value[k] !== 1'b1) count++;
    return count;
  endfunction

  int failures = 0;

  initial begin
    // ready and reload must be defined from the first reset edge on
    @(posedge clk);
    #1;
    if (errlog_ready !== '0 || reload_n !== 1'b1) begin
      $display("FAIL errlog_ready %b reload_n %b in reset", errlog_ready, reload_n);
      failures++;
    end

    repeat (3) @(posedge clk);
    rst = 1'b0;
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      #1;
      if (unknown_bits(outputs) != 0) begin
        $display("FAIL %0d unknown output bits %0d cycles after reset", unknown_bits(outputs), n + 1);
        failures++;
        break;
      end
    end

    if (failures == 0) $display("PASS reg_unit_xcheck_tb");
    $finish;
  end

endmodule
