module reg_unit
  import rrs_pkg::*;
#(
  parameter logic [15:0] BUILD_VERSION = 16'h0002,
  parameter bit          UPDATE_IMAGE  = 1'b0
) (
  input  logic                      clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_core_por,
  /* verilator lint_on SYNCASYNCNET */

  // spi pins
  input  logic                      spi_sck,
  input  logic                      spi_cs_n,
  input  logic                      spi_mosi,
  output logic                      spi_miso,

  // configuration
  output config_t                   cfg,
  output logic [PORTS-1:0][47:0]    port_mac,

  // status, the lock and running flags are asynchronous
  input  logic                      pll_lock_tx,
  input  logic                      pll_lock_core,
  input  logic                      pll_lock_link,
  input  logic [PORTS-1:0]          rx_clk_running,
  input  logic                      link_clk_running,
  input  logic                      link_up,
  input  logic [1:0]                epoch,
  input  logic [PORTS-1:0][5:0]     open_count,

  // statistics pulses
  input  port_stats_t [PORTS-1:0]   port_stats,
  input  link_stats_t               link_stats,

  // error log entries from the framers
  input  logic [PORTS-1:0]          errlog_valid,
  input  logic [PORTS-1:0][31:0]    errlog_data,
  output logic [PORTS-1:0]          errlog_step,
  output logic [PORTS-1:0]          errlog_ready,

  // offset writes to both engines, tag reports from each
  output logic                      offset_write,
  output logic [4:0]                offset_index,
  output logic [31:0]               offset_data,
  input  logic [1:0]                report_valid,
  input  logic [1:0][2:0]           report_port,
  input  logic [1:0][1:0]           report_kind,
  input  logic [1:0][15:0]          report_cid,
  input  logic [1:0][4:0]           report_volume,
  input  logic [1:0][15:0]          report_block,
  input  logic [1:0][31:0]          report_expected,
  input  logic [1:0][31:0]          report_received,

  // control pulses
  output logic [11:0]               soft_reset,
  output logic                      retrain,
  output logic                      reload_n,

  // phy management
  output logic                      mdc,
  output logic                      mdio_out,
  output logic                      mdio_oe,
  input  logic                      mdio_in,
  output logic                      phy_reset_n
);

  localparam logic [31:0] DEVICE_ID   = 32'h5252_5331;
  localparam logic [31:0] RELOAD_KEY  = 32'h5AFE_B007;
  localparam int          RELOAD_LOW  = 128;

  // register addresses
  localparam logic [14:0] A_ID               = 15'h000;
  localparam logic [14:0] A_VERSION          = 15'h001;
  localparam logic [14:0] A_CONTROL          = 15'h002;
  localparam logic [14:0] A_STATUS           = 15'h003;
  localparam logic [14:0] A_PAYLOAD_SIZE     = 15'h004;
  localparam logic [14:0] A_TAG_TIMEOUT      = 15'h005;
  localparam logic [14:0] A_SOFT_RESET       = 15'h006;
  localparam logic [14:0] A_RELOAD           = 15'h007;
  localparam logic [14:0] A_LINK_CONTROL     = 15'h008;
  localparam logic [14:0] A_MDIO_COMMAND     = 15'h009;
  localparam logic [14:0] A_MDIO_STATUS      = 15'h00A;
  localparam logic [14:0] A_PHY_RESET        = 15'h00B;
  localparam logic [14:0] A_ERRLOG_COUNT     = 15'h020;
  localparam logic [14:0] A_ERRLOG_POP       = 15'h024;
  localparam logic [14:0] A_ERRLOG_OVERFLOWS = 15'h025;

  localparam logic [4:0]  P_MAC_LOW          = 5'h00;
  localparam logic [4:0]  P_MAC_HIGH         = 5'h01;
  localparam logic [4:0]  P_PORT_CONTROL     = 5'h02;
  localparam logic [4:0]  P_PORT_STATUS      = 5'h03;
  localparam logic [4:0]  P_FIRST_COUNTER    = 5'h08;
  localparam logic [4:0]  P_LAST_COUNTER     = 5'h19;

  localparam logic [4:0]  T_CLEAR            = 5'h01;

  // spi slave
  logic        spi_read, spi_write;
  logic [14:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  reg_spi_slave spi (
    .clk        (clk_core),
    .rst        (rst_core_por),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .read_req   (spi_read),
    .write_req  (spi_write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // address decode
  logic       global_page, offset_page, port_page, tag_page;
  logic [2:0] port;
  logic [4:0] offset;

  assign global_page = address[14:6] == '0;
  assign offset_page = address[14:5] == 10'h002;
  assign port_page   = address[14:8] == 7'h01;
  assign tag_page    = address[14:8] == 7'h02;
  assign port        = address[7:5];
  assign offset      = address[4:0];

  logic link_counter, port_counter, errlog_word, port_copy;
  assign link_counter = global_page && address[5:2] == 4'b0100;
  assign port_counter = port_page && offset >= P_FIRST_COUNTER && offset <= P_LAST_COUNTER;
  assign errlog_word  = global_page && address[5:2] == 4'b1000 && address[1:0] != 2'd0;
  assign port_copy    = port_page && offset <= P_PORT_CONTROL;

  // status inputs
  logic                 lock_tx, lock_core, lock_link, link_running;
  logic [PORTS-1:0]     rx_running;

  cdc_sync #(.WIDTH(PORTS + 4)) status_sync (
    .clk (clk_core),
    .rst (rst_core_por),
    .d   ({pll_lock_tx, pll_lock_core, pll_lock_link, link_clk_running, rx_clk_running}),
    .q   ({lock_tx, lock_core, lock_link, link_running, rx_running})
  );

  // writable registers
  logic [1:0]             control;
  logic [10:0]            payload_size;
  logic [15:0]            tag_timeout;
  logic                   phy_reset;
  logic [PORTS-1:0][31:0] mac_low;
  logic [PORTS-1:0][15:0] mac_high;
  logic [PORTS-1:0]       port_accept;
  logic                   mdio_read;
  logic [4:0]             mdio_phy, mdio_register;
  logic [15:0]            mdio_write_data;
  logic                   mdio_start;
  logic                   mdio_busy;
  logic [15:0]            mdio_read_data;
  logic                   errlog_pop;
  logic [7:0]             reload_count;

  always_ff @(posedge clk_core) begin
    soft_reset <= '0;
    retrain    <= 1'b0;
    mdio_start <= 1'b0;
    errlog_pop <= 1'b0;

    if (rst_core_por) begin
      control      <= 2'b11;
      payload_size <= 11'(PAYLOAD_MAX);
      tag_timeout  <= 16'd500;
      phy_reset    <= 1'b1;
      port_accept  <= '1;
      for (int n = 0; n < PORTS; n++) begin
        mac_low[n]  <= 32'(n);
        mac_high[n] <= 16'h0200;
      end
      mdio_read       <= 1'b0;
      mdio_phy        <= '0;
      mdio_register   <= '0;
      mdio_write_data <= '0;
      reload_n        <= 1'b1;
      reload_count    <= '0;
    end else begin
      if (spi_write && global_page)
        case (address)
          A_CONTROL:
            control <= write_data[1:0];
          A_PAYLOAD_SIZE:
            if (write_data[31:11] == '0 && write_data[10:0] >= 11'(PAYLOAD_MIN) &&
                write_data[10:0] <= 11'(PAYLOAD_MAX))
              payload_size <= write_data[10:0];
          A_TAG_TIMEOUT:
            if (write_data[31:16] == '0 && write_data[15:0] >= 16'd2)
              tag_timeout <= write_data[15:0];
          A_SOFT_RESET:
            soft_reset <= write_data[11:0];
          A_LINK_CONTROL:
            retrain <= write_data[0];
          A_MDIO_COMMAND:
            if (!mdio_busy) begin
              mdio_read       <= write_data[30];
              mdio_phy        <= write_data[25:21];
              mdio_register   <= write_data[20:16];
              mdio_write_data <= write_data[15:0];
              mdio_start      <= write_data[31];
            end
          A_PHY_RESET:
            phy_reset <= write_data[0];
          A_ERRLOG_POP:
            errlog_pop <= 1'b1;
          default: ;
        endcase

      if (spi_write && port_page)
        case (offset)
          P_MAC_LOW:      mac_low[port]     <= write_data;
          P_MAC_HIGH:     mac_high[port]    <= write_data[15:0];
          P_PORT_CONTROL: port_accept[port] <= write_data[0];
          default: ;
        endcase

      // keyed reload, reload_n held low for 128 cycles (1.46 us)
      if (spi_write && address == A_RELOAD && write_data == RELOAD_KEY) begin
        reload_n     <= 1'b0;
        reload_count <= 8'(RELOAD_LOW - 1);
      end else if (!reload_n) begin
        reload_count <= reload_count - 8'd1;
        if (reload_count == '0) reload_n <= 1'b1;
      end
    end
  end

  // the link trains only once the offsets are swept after power-on
  logic swept;

  assign cfg.enable         = control[0];
  assign cfg.link_enable    = control[1] && swept;
  assign cfg.payload_size   = payload_size;
  assign cfg.tag_timeout_us = tag_timeout;
  assign cfg.port_enable    = port_accept;

  for (genvar n = 0; n < PORTS; n++) begin : mac
    assign port_mac[n] = {mac_high[n], mac_low[n]};
  end

  always_ff @(posedge clk_core)
    if (rst_core_por) phy_reset_n <= 1'b0;
    else              phy_reset_n <= !phy_reset;

  // mdio master
  reg_mdio mdio (
    .clk        (clk_core),
    .rst        (rst_core_por),
    .start      (mdio_start),
    .read       (mdio_read),
    .phy        (mdio_phy),
    .register   (mdio_register),
    .write_data (mdio_write_data),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (mdc),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe),
    .mdio_in    (mdio_in)
  );

  // statistics counters
  logic        counter_read, counter_done;
  logic [3:0]  counter_group;
  logic [4:0]  counter_index;
  logic [31:0] counter_value;

  reg_counters counters (
    .clk        (clk_core),
    .rst        (rst_core_por),
    .port_stats (port_stats),
    .link_stats (link_stats),
    .read_req   (counter_read),
    .read_group (counter_group),
    .read_index (counter_index),
    .read_done  (counter_done),
    .read_count (counter_value)
  );

  // tag-error log
  logic        tag_read, tag_clear;
  logic        tag_done;
  logic [15:0] tag_count;
  logic        tag_entry_read, tag_entry_valid;
  logic [6:0]  tag_entry_index;
  logic        tag_idle, tag_hold;
  logic        tag_write, tag_write_next;
  logic [6:0]  tag_write_index;
  logic [31:0] tag_write_data;

  reg_taglog taglog (
    .clk         (clk_core),
    .rst         (rst_core_por),
    .report_valid,
    .report_port,
    .report_kind,
    .report_cid,
    .report_volume,
    .report_block,
    .report_expected,
    .report_received,
    .read_req    (tag_read),
    .clear_req   (tag_clear),
    .port        (port),
    .offset      (offset),
    .clear_value (write_data[15:0]),
    .read_done   (tag_done),
    .read_count  (tag_count),
    .entry_read  (tag_entry_read),
    .entry_valid (tag_entry_valid),
    .entry_index (tag_entry_index),
    .log_idle    (tag_idle),
    .hold        (tag_hold),
    .write       (tag_write),
    .write_next  (tag_write_next),
    .write_index (tag_write_index),
    .write_data  (tag_write_data)
  );

  // error log
  logic        entry_read, entry_copy, entry_done;
  logic [5:0]  entry_index;
  logic [31:0] entry_value;
  logic [6:0]  errlog_count;
  logic [31:0] errlog_overflows;
  logic        copy_valid, copy_ready;
  logic [5:0]  copy_address;
  logic [31:0] copy_data;

  reg_errlog errlog (
    .clk         (clk_core),
    .rst         (rst_core_por),
    .entry_valid (errlog_valid),
    .entry_word  (errlog_data),
    .entry_step  (errlog_step),
    .entry_ready (errlog_ready),
    .copy_valid  (copy_valid),
    .copy_address(copy_address),
    .copy_data   (copy_data),
    .copy_ready  (copy_ready),
    .tag_hold    (tag_hold),
    .tag_idle    (tag_idle),
    .tag_write   (tag_write),
    .tag_write_next  (tag_write_next),
    .tag_write_index (tag_write_index),
    .tag_write_data  (tag_write_data),
    .tag_read    (tag_entry_read),
    .tag_valid   (tag_entry_valid),
    .tag_read_index  (tag_entry_index),
    .pop         (errlog_pop),
    .read_req    (entry_read),
    .read_copy   (entry_copy),
    .read_index  (entry_index),
    .read_done   (entry_done),
    .read_data   (entry_value),
    .count       (errlog_count),
    .overflows   (errlog_overflows)
  );

  // read path, the address holds until the next transaction
  logic plain_read;

  always_ff @(posedge clk_core) begin
    counter_read <= 1'b0;
    entry_read   <= 1'b0;
    plain_read   <= 1'b0;
    tag_read     <= 1'b0;

    if (!rst_core_por && spi_read) begin
      if (link_counter || port_counter)                  counter_read <= 1'b1;
      else if (errlog_word || port_copy || offset_page)  entry_read   <= 1'b1;
      else if (tag_page)                                 tag_read     <= 1'b1;
      else                                               plain_read   <= 1'b1;
    end

    counter_group <= link_counter ? 4'(PORTS) : {1'b0, port};
    counter_index <= link_counter ? {3'd0, address[1:0]} : offset - P_FIRST_COUNTER;
    entry_copy    <= port_copy || offset_page;
    entry_index   <= offset_page ? {1'b1, offset} :
                     port_copy   ? {1'b0, port, offset[1:0]} : {4'd0, address[1:0] - 2'd1};
  end

  always_ff @(posedge clk_core)
    tag_clear <= !rst_core_por && spi_write && tag_page && offset == T_CLEAR;

  // The port registers and the offsets read back from a copy in the error log memory,
  // which costs far fewer LUTs than a mux over the flip-flops. After power-on the
  // sequencer zeroes the offsets, here and in both engines, then writes the reset values
  // of the port registers. Only then may the link train, because the engines' offset
  // memories have no reset.
  logic [6:0] copy_count;
  logic       copy_new;
  logic       whole, low_half;

  assign swept    = copy_count[6];
  assign whole    = offset_page || offset[1:0] == 2'd0;
  assign low_half = whole || offset[1:0] == 2'd1;

  always_ff @(posedge clk_core)
    if (rst_core_por) begin
      copy_count   <= '0;
      copy_valid   <= 1'b0;
      copy_new     <= 1'b0;
      copy_address <= '0;
      copy_data    <= '0;
    end else begin
      if (copy_ready) copy_valid <= 1'b0;
      copy_new <= 1'b0;

      if (!copy_count[6] && (!copy_valid || copy_ready)) begin
        copy_valid   <= 1'b1;
        copy_new     <= 1'b1;
        copy_address <= {!copy_count[5], copy_count[4:0]};
        if (!copy_count[5])
          copy_data <= '0;
        else
          case (copy_count[1:0])
            2'd0:    copy_data <= 32'(copy_count[4:2]);
            2'd1:    copy_data <= 32'h0200;
            2'd2:    copy_data <= 32'd1;
            default: copy_data <= '0;
          endcase
        copy_count <= copy_count + 7'd1;
      end

      if (spi_write && (port_copy || offset_page)) begin
        copy_valid   <= 1'b1;
        copy_new     <= 1'b1;
        copy_address <= offset_page ? {1'b1, offset} : {1'b0, port, offset[1:0]};
        copy_data    <= write_data & {{16{whole}}, {15{low_half}}, 1'b1};
      end
    end

  // offset bus, a registered copy of every new copy write to the offset area
  always_ff @(posedge clk_core) begin
    offset_write <= !rst_core_por && copy_new && copy_address[5];
    offset_index <= copy_address[4:0];
    offset_data  <= copy_data;
  end

  // one-hot read selects, decoded in the request cycle so that the mux is a plain AND-OR
  localparam int GLOBAL_READS = 11;

  logic [GLOBAL_READS-1:0] global_select;
  logic [PORTS-1:0]        status_select;

  always_ff @(posedge clk_core) begin
    global_select <= '0;
    if (spi_read && global_page)
      case (address[5:0])
        A_ID[5:0]:               global_select[10] <= 1'b1;
        A_VERSION[5:0]:          global_select[9]  <= 1'b1;
        A_CONTROL[5:0]:          global_select[8]  <= 1'b1;
        A_STATUS[5:0]:           global_select[7]  <= 1'b1;
        A_PAYLOAD_SIZE[5:0]:     global_select[6]  <= 1'b1;
        A_TAG_TIMEOUT[5:0]:      global_select[5]  <= 1'b1;
        A_MDIO_COMMAND[5:0]:     global_select[4]  <= 1'b1;
        A_MDIO_STATUS[5:0]:      global_select[3]  <= 1'b1;
        A_PHY_RESET[5:0]:        global_select[2]  <= 1'b1;
        A_ERRLOG_COUNT[5:0]:     global_select[1]  <= 1'b1;
        A_ERRLOG_OVERFLOWS[5:0]: global_select[0]  <= 1'b1;
        default: ;
      endcase

    for (int n = 0; n < PORTS; n++)
      status_select[n] <= spi_read && port_page && port == 3'(n) && offset == P_PORT_STATUS;
  end

  // VERSION bit 0 comes from one LUT whose INIT alone tells the images apart, so that the
  // golden and update netlists have the same cells and nets, and one seed places and routes
  // both alike
  logic image_bit;

`ifdef SYNTHESIS
  (* keep *)
  LUT4 #(.INIT(UPDATE_IMAGE ? 16'hFFFF : 16'h0000)) u_image_bit (
    .A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(image_bit)
  );
`else
  assign image_bit = UPDATE_IMAGE;
`endif

  logic [GLOBAL_READS-1:0][31:0] global_value;
  logic [31:0]                   plain_value;

  assign global_value = {
    DEVICE_ID,
    {BUILD_VERSION, 15'd0, image_bit},
    32'(control),
    {15'd0, link_running, rx_running, 2'd0, epoch, link_up, lock_tx, lock_core, lock_link},
    32'(payload_size),
    32'(tag_timeout),
    {mdio_busy, mdio_read, 4'd0, mdio_phy, mdio_register, mdio_write_data},
    {mdio_busy, 15'd0, mdio_read_data},
    32'(phy_reset),
    32'(errlog_count),
    errlog_overflows
  };

  always_comb begin
    plain_value = '0;
    for (int k = 0; k < GLOBAL_READS; k++)
      plain_value |= global_value[k] & {32{global_select[k]}};
    for (int n = 0; n < PORTS; n++)
      plain_value |= {23'd0, rx_running[n], 2'd0, open_count[n]} & {32{status_select[n]}};
  end

  // Only the read in progress has its selects or its done pulse set, so the results can be
  // ORed. The tag count is zero unless its read is done.
  always_ff @(posedge clk_core)
    if (plain_read || counter_done || entry_done || tag_done)
      read_data <= plain_value | (counter_value & {32{counter_done}}) | (entry_value & {32{entry_done}}) |
                   32'(tag_count);

endmodule
