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

  // station address into clk_rx, offered again after every transfer
  always_ff @(posedge clk_core)
    if (rst_core)
      mac_offer_valid <= 1'b0;
    else begin
      mac_offer_valid <= 1'b1;
      if (!mac_offer_valid || mac_offer_ready)
        mac_offer <= port_mac;
    end

  cdc_handshake #(.WIDTH(48)) mac_cross (
    .src_clk(clk_core), .src_rst(rst_core), .src_data(mac_offer), .src_valid(mac_offer_valid),
    .src_ready(mac_offer_ready),
    .dst_clk(clk_rx), .dst_rst(rst_rx), .dst_data(mac_rx_data), .dst_valid(mac_rx_valid));

  // receive
  mac_rx rx (
    .clk(clk_rx), .rst(rst_rx), .forget(rst_rx & rst_core),
    .rxd_rise(rx_rise[3:0]), .rxd_fall(rx_fall[3:0]), .ctl_rise(rx_rise[4]), .ctl_fall(rx_fall[4]),
    .mac_data(mac_rx_data), .mac_valid(mac_rx_valid),
    .fifo_room(fifo_room), .fifo_stop(fifo_stop), .fifo_we(fifo_we), .fifo_index(fifo_index),
    .fifo_data(fifo_data), .fifo_commit(fifo_commit),
    .fcs_error(rx_fcs_event), .dropped(rx_drop_event));

  mac_rx_fifo rx_fifo (
    .clk_rx(clk_rx), .rst_rx(rst_rx),
    .w_en(fifo_we), .w_index(fifo_index), .w_data(fifo_data), .w_commit(fifo_commit),
    .w_room(fifo_room), .w_stop(fifo_stop),
    .clk_core(clk_core), .rst_core(rst_core),
    .rxf_valid(rxf_valid), .rxf_data(rxf_data), .rxf_last(rxf_last), .rxf_ready(rxf_ready),
    .delivered(rx_frame));

  // transmit
  mac_tx_buffer tx_buffer (
    .clk_core(clk_core), .rst_core(rst_core),
    .txb_we(txb_we), .txb_waddr(txb_waddr), .txb_wdata(txb_wdata), .txb_commit(txb_commit),
    .txb_consumed(txb_consumed), .txb_flush_req(txb_flush_req), .txb_flush_ack(txb_flush_ack),
    .txb_tx_reset(txb_tx_reset),
    .clk_tx(clk_tx), .rst_tx(rst_tx),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .commit_gray(commit_gray), .stop_request(stop_request), .jump(jump), .drop_count(drop_count),
    .consumed_gray(consumed_gray), .tx_stopped(tx_stopped), .tx_done(tx_done));

  mac_tx tx (
    .clk(clk_tx), .rst(rst_tx),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .commit_gray(commit_gray), .stop_request(stop_request), .jump(jump), .drop_count(drop_count),
    .consumed_gray(consumed_gray), .stopped(tx_stopped), .done(tx_done),
    .tx_byte(tx_byte), .tx_en(tx_en),
    .frame_sent(tx_sent_event), .frame_dropped(tx_drop_event));

  // statistics
  mac_event_pacer #(.COUNT_BITS(4)) fcs_pacer (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_event(rx_fcs_event),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(rx_fcs_error));

  mac_event_pacer #(.COUNT_BITS(4)) drop_pacer (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_event(rx_drop_event),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(rx_dropped));

  cdc_pulse sent_cross (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_pulse(tx_sent_event),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(tx_frame));

  mac_event_pacer #(.COUNT_BITS(8)) tx_drop_pacer (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_event(tx_drop_event),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(tx_dropped));

endmodule
