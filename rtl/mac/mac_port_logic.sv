module mac_port_logic (
  input  logic        clk_rx,
  input  logic        clk_tx,
  input  logic        clk_core,
  input  logic        rst_rx,
  input  logic        rst_tx,
  input  logic        rst_core,

  input  logic [4:0]  rx_rise,
  input  logic [4:0]  rx_fall,
  output logic [7:0]  tx_byte,
  output logic        tx_en,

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

  logic        mac_offer_valid;
  logic        mac_offer_ready;
  logic [47:0] mac_offer;
  logic [47:0] mac_rx_data;
  logic        mac_rx_valid;

  logic        fifo_room;
  logic        fifo_stop;
  logic        fifo_we;
  logic [2:0]  fifo_index;
  logic [32:0] fifo_data;
  logic        fifo_commit;
  logic        rx_fcs_event;
  logic        rx_drop_event;

  logic        read_enable;
  logic [9:0]  read_address;
  logic [63:0] read_data;
  logic [10:0] commit_gray;
  logic        stop_request;
  logic        jump;
  logic        drop_count;
  logic [10:0] consumed_gray;
  logic        tx_stopped;
  logic        tx_done;
  logic        tx_sent_event;
  logic        tx_drop_event;

  logic        rx_reset;
  logic        tx_reset;
  logic        core_reset;
  logic        rx_reset_cross;
  logic        tx_reset_cross;
  logic        core_reset_rx;

  // own copies of the domain resets
  // A reset that is used in another domain gets a further copy of its own,
  // which is placed next to that use, so the crossing path starts close by.
  reset_copy rx_copy (.clk(clk_rx), .domain_reset(rst_rx), .rst(rx_reset));
  reset_copy tx_copy (.clk(clk_tx), .domain_reset(rst_tx), .rst(tx_reset));
  reset_copy core_copy (.clk(clk_core), .domain_reset(rst_core), .rst(core_reset));

  reset_copy rx_cross_copy (.clk(clk_rx), .domain_reset(rst_rx), .rst(rx_reset_cross));
  reset_copy tx_cross_copy (.clk(clk_tx), .domain_reset(rst_tx), .rst(tx_reset_cross));
  reset_copy core_rx_copy (.clk(clk_core), .domain_reset(rst_core), .rst(core_reset_rx));

  // station address into clk_rx, offered again after every transfer
  always_ff @(posedge clk_core)
    if (core_reset)
      mac_offer_valid <= 1'b0;
    else begin
      mac_offer_valid <= 1'b1;
      if (!mac_offer_valid || mac_offer_ready)
        mac_offer <= port_mac;
    end

  cdc_handshake #(.WIDTH(48)) mac_cross (
    .src_clk(clk_core), .src_rst(core_reset), .src_data(mac_offer), .src_valid(mac_offer_valid),
    .src_ready(mac_offer_ready),
    .dst_clk(clk_rx), .dst_rst(rx_reset), .dst_data(mac_rx_data), .dst_valid(mac_rx_valid));

  // receive
  mac_rx rx (
    .clk(clk_rx), .rst(rx_reset), .forget(rx_reset & core_reset_rx),
    .rxd_rise(rx_rise[3:0]), .rxd_fall(rx_fall[3:0]), .ctl_rise(rx_rise[4]), .ctl_fall(rx_fall[4]),
    .mac_data(mac_rx_data), .mac_valid(mac_rx_valid),
    .fifo_room(fifo_room), .fifo_stop(fifo_stop), .fifo_we(fifo_we), .fifo_index(fifo_index),
    .fifo_data(fifo_data), .fifo_commit(fifo_commit),
    .fcs_error(rx_fcs_event), .dropped(rx_drop_event));

  mac_rx_fifo rx_fifo (
    .clk_rx(clk_rx), .rst_rx(rx_reset), .rst_rx_cross(rx_reset_cross),
    .w_en(fifo_we), .w_index(fifo_index), .w_data(fifo_data), .w_commit(fifo_commit),
    .w_room(fifo_room), .w_stop(fifo_stop),
    .clk_core(clk_core), .rst_core(core_reset),
    .rxf_valid(rxf_valid), .rxf_data(rxf_data), .rxf_last(rxf_last), .rxf_ready(rxf_ready),
    .delivered(rx_frame));

  // transmit
  mac_tx_buffer tx_buffer (
    .clk_core(clk_core), .rst_core(core_reset),
    .txb_we(txb_we), .txb_waddr(txb_waddr), .txb_wdata(txb_wdata), .txb_commit(txb_commit),
    .txb_consumed(txb_consumed), .txb_flush_req(txb_flush_req), .txb_flush_ack(txb_flush_ack),
    .txb_tx_reset(txb_tx_reset),
    .clk_tx(clk_tx), .rst_tx(tx_reset_cross),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .commit_gray(commit_gray), .stop_request(stop_request), .jump(jump), .drop_count(drop_count),
    .consumed_gray(consumed_gray), .tx_stopped(tx_stopped), .tx_done(tx_done));

  mac_tx tx (
    .clk(clk_tx), .rst(tx_reset),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .commit_gray(commit_gray), .stop_request(stop_request), .jump(jump), .drop_count(drop_count),
    .consumed_gray(consumed_gray), .stopped(tx_stopped), .done(tx_done),
    .tx_byte(tx_byte), .tx_en(tx_en),
    .frame_sent(tx_sent_event), .frame_dropped(tx_drop_event));

  // statistics
  mac_event_pacer #(.COUNT_BITS(4)) fcs_pacer (
    .src_clk(clk_rx), .src_rst(rx_reset), .src_event(rx_fcs_event),
    .dst_clk(clk_core), .dst_rst(core_reset), .dst_pulse(rx_fcs_error));

  mac_event_pacer #(.COUNT_BITS(4)) drop_pacer (
    .src_clk(clk_rx), .src_rst(rx_reset), .src_event(rx_drop_event),
    .dst_clk(clk_core), .dst_rst(core_reset), .dst_pulse(rx_dropped));

  cdc_pulse sent_cross (
    .src_clk(clk_tx), .src_rst(tx_reset), .src_pulse(tx_sent_event),
    .dst_clk(clk_core), .dst_rst(core_reset), .dst_pulse(tx_frame));

  mac_event_pacer #(.COUNT_BITS(8)) tx_drop_pacer (
    .src_clk(clk_tx), .src_rst(tx_reset), .src_event(tx_drop_event),
    .dst_clk(clk_core), .dst_rst(core_reset), .dst_pulse(tx_dropped));

endmodule
