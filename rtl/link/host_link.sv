module host_link
  import rrs_pkg::*;
(
  input  logic         link_rx_clk,
  input  logic         link_rx_frame,
  input  logic [15:0]  link_rx_data,
  output logic         link_tx_clk,
  output logic         link_tx_frame,
  output logic [3:0]   link_tx_data,

  input  logic         eclk_link_tx,
  output logic         clk_link_rx,
  output logic         clk_link_tx,
  input  logic         clk_core,
  // the resets clear crossing logic asynchronously and the rest synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_link_rx,
  input  logic         rst_link_tx,
  input  logic         rst_core,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         issue_valid,
  input  issue_t       issue,
  output logic         issue_ready,
  output logic         event_valid,
  output piece_event_t event_data,
  input  logic         event_ready,
  input  logic [1:0]   epoch,
  output logic         link_up,
  input  logic         retrain,
  output logic         link_rx_reset_req,
  output link_stats_t  link_stats,

  // reorder write bus, address and data once per half of the die
  output logic [7:0]       ro_we,
  output logic [1:0][11:0] ro_waddr,
  output logic [1:0][71:0] ro_wdata
);

  localparam int LANES = 17;

  logic                  rx_eclk_stop;
  logic                  rx_gear_reset;
  logic                  delay_loadn;
  logic                  delay_direction;
  logic [LANES-1:0]      delay_move;
  logic [LANES-1:0][3:0] lane_bits;

  logic                  trained;
  logic [3:0]            aligned_code;
  logic [63:0]           aligned_word;
  logic [3:0]            train_code;
  logic [63:0]           train_word;
  logic                  train_word_zero;

  // own copies of the domain resets, one per block and one per crossing use
  logic train_reset, decoder_reset, piece_reset, issue_read_reset, request_write_reset, event_write_reset;
  logic request_read_reset, tx_reset;
  logic issue_write_reset, event_read_reset, monitor_reset, rx_gear_core_reset;
  logic rx_gear_domain_reset, monitor_link_reset, core_reset_sample;

  reset_copy train_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(train_reset));
  reset_copy decoder_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(decoder_reset));
  reset_copy piece_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(piece_reset));
  reset_copy issue_read_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(issue_read_reset));
  reset_copy request_write_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(request_write_reset));
  reset_copy event_write_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(event_write_reset));
  reset_copy request_read_copy (.clk(clk_link_tx), .domain_reset(rst_link_tx), .rst(request_read_reset));
  reset_copy tx_copy (.clk(clk_link_tx), .domain_reset(rst_link_tx), .rst(tx_reset));
  reset_copy issue_write_copy (.clk(clk_core), .domain_reset(rst_core), .rst(issue_write_reset));
  reset_copy event_read_copy (.clk(clk_core), .domain_reset(rst_core), .rst(event_read_reset));
  reset_copy monitor_copy (.clk(clk_core), .domain_reset(rst_core), .rst(monitor_reset));
  reset_copy rx_gear_core_copy (.clk(clk_core), .domain_reset(rst_core), .rst(rx_gear_core_reset));
  reset_copy rx_gear_domain_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(rx_gear_domain_reset));
  reset_copy monitor_link_copy (.clk(clk_link_rx), .domain_reset(rst_link_rx), .rst(monitor_link_reset));
  reset_copy core_reset_copy (.clk(clk_core), .domain_reset(rst_core), .rst(core_reset_sample));
  logic                  stream_valid;
  logic [3:0]            stream_code;
  logic [63:0]           stream_word;
  logic                  sequence_lost;
  logic                  piece_framing_error;
  logic                  framing_lost;
  logic [2:0]            activity;
  logic                  core_reset;

  logic                  rx_issue_valid;
  issue_t                rx_issue;
  logic                  rx_issue_ready;
  logic                  request_valid;
  issue_t                request;
  logic                  request_ready;
  logic                  tx_request_valid;
  issue_t                tx_request;
  logic                  tx_request_ready;
  logic                  rx_event_valid;
  piece_event_t          rx_event;
  // A full event FIFO drops the event, and the tag then times out. The
  // request engine takes an event every cycle, so this is not expected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  rx_event_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            tx_code;
  logic [15:0]           tx_word;

  // gearing start, run from clk_core because the geared clocks stop meanwhile
  link_gear_sync rx_gear (
    .clk_core     (clk_core),
    .rst_core     (rx_gear_core_reset),
    .domain_reset (rx_gear_domain_reset),
    .eclk_stop    (rx_eclk_stop),
    .gear_reset   (rx_gear_reset)
  );

  // receive
  link_rx_io #(.LANES(LANES)) rx_io (
    .link_rx_clk     (link_rx_clk),
    .link_rx_frame   (link_rx_frame),
    .link_rx_data    (link_rx_data),
    .eclk_stop       (rx_eclk_stop),
    .gear_reset      (rx_gear_reset),
    .clk_link_rx     (clk_link_rx),
    .delay_loadn     (delay_loadn),
    .delay_direction (delay_direction),
    .delay_move      (delay_move),
    .lane_bits       (lane_bits)
  );

  link_train #(.LANES(LANES)) train (
    .clk_link_rx     (clk_link_rx),
    .rst_link_rx     (train_reset),
    .lane_bits       (lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_direction (delay_direction),
    .delay_move      (delay_move),
    .trained         (trained),
    .aligned_code    (aligned_code),
    .aligned_word    (aligned_word),
    .code            (train_code),
    .word            (train_word),
    .word_zero       (train_word_zero)
  );

  link_decoder decoder (
    .clk_link_rx  (clk_link_rx),
    .rst_link_rx  (decoder_reset),
    .trained      (trained),
    .code_in      (train_code),
    .word_in      (train_word),
    .word_zero_in (train_word_zero),
    .valid        (stream_valid),
    .code         (stream_code),
    .word         (stream_word),
    .framing_lost (sequence_lost)
  );

  always_ff @(posedge clk_link_rx)
    if (decoder_reset)
      framing_lost <= 1'b0;
    else if (sequence_lost || piece_framing_error)
      framing_lost <= 1'b1;

  // clock activity for the monitor
  always_ff @(posedge clk_link_rx)
    if (decoder_reset)
      activity <= '0;
    else
      activity <= activity + 3'd1;

  // issue path, core to link_rx, where the tag table copy is written first
  // and kept short for the same reason
  // The request engine sits in the middle of the die and link_piece near the
  // link pins, so the issue crosses that distance between two registers of a
  // two-entry slice. Without it the FIFO's LUT RAM was placed midway and its
  // read address took up to 7.6 ns of the 6.67 ns clk_link_rx period.
  // The request engine's issue_valid comes through its fire logic, so a first
  // slice by the engine registers it before the long hop to the second.
  // A link loss empties both slices, because the FIFO's flush does not reach
  // them and what they hold would leave after the retrain with the old epoch.
  logic   engine_slice_valid;
  issue_t engine_slice_issue;
  logic   engine_slice_ready;
  logic   slice_valid;
  issue_t slice_issue;
  logic   slice_ready;
  logic   slice_flush;

  always_ff @(posedge clk_core)
    slice_flush <= issue_write_reset || !link_up;

  pipe_skid #(.WIDTH($bits(issue_t))) issue_engine_slice (
    .clk       (clk_core),
    .rst       (slice_flush),
    .in_valid  (issue_valid),
    .in_data   (issue),
    .in_ready  (issue_ready),
    .out_valid (engine_slice_valid),
    .out_data  (engine_slice_issue),
    .out_ready (engine_slice_ready)
  );

  pipe_skid #(.WIDTH($bits(issue_t))) issue_slice (
    .clk       (clk_core),
    .rst       (slice_flush),
    .in_valid  (engine_slice_valid),
    .in_data   (engine_slice_issue),
    .in_ready  (engine_slice_ready),
    .out_valid (slice_valid),
    .out_data  (slice_issue),
    .out_ready (slice_ready)
  );

  cdc_fifo #(.WIDTH($bits(issue_t)), .ADDR_BITS(2)) issue_fifo (
    .wclk    (clk_core),
    .wrst    (issue_write_reset),
    .w_valid (slice_valid),
    .w_data  (slice_issue),
    .w_ready (slice_ready),
    .rclk    (clk_link_rx),
    .rrst    (issue_read_reset),
    .r_valid (rx_issue_valid),
    .r_data  (rx_issue),
    .r_ready (rx_issue_ready)
  );

  // The core reset reaches link_piece through the same two stages as the
  // issue FIFO's flush request, and a new issue needs the whole flush
  // handshake after the release, so the table clear always starts first.
  cdc_sync core_reset_cross (
    .clk (clk_link_rx),
    .rst (piece_reset),
    .d   (core_reset_sample),
    .q   (core_reset)
  );

  link_piece piece (
    .clk_link_rx    (clk_link_rx),
    .rst_link_rx    (piece_reset),
    .core_reset     (core_reset),
    .aligned_code   (aligned_code),
    .aligned_word   (aligned_word),
    .stream_valid   (stream_valid),
    .stream_code    (stream_code),
    .stream_word    (stream_word),
    .issue_valid    (rx_issue_valid),
    .issue          (rx_issue),
    .issue_ready    (rx_issue_ready),
    .request_valid  (request_valid),
    .request        (request),
    .request_ready  (request_ready),
    .ro_we          (ro_we),
    .ro_waddr       (ro_waddr),
    .ro_wdata       (ro_wdata),
    .event_valid    (rx_event_valid),
    .event_data     (rx_event),
    .framing_error  (piece_framing_error)
  );

  // link_rx to link_tx, kept short because a read request must reach the
  // wire well within the shortest tag timeout
  cdc_fifo #(.WIDTH($bits(issue_t)), .ADDR_BITS(2)) request_fifo (
    .wclk    (clk_link_rx),
    .wrst    (request_write_reset),
    .w_valid (request_valid),
    .w_data  (request),
    .w_ready (request_ready),
    .rclk    (clk_link_tx),
    .rrst    (request_read_reset),
    .r_valid (tx_request_valid),
    .r_data  (tx_request),
    .r_ready (tx_request_ready)
  );

  // piece events, link_rx to core, one EBR deep
  logic         fifo_event_valid;
  piece_event_t fifo_event;
  logic         fifo_event_ready;

  cdc_fifo #(.WIDTH($bits(piece_event_t)), .ADDR_BITS(9)) event_fifo (
    .wclk    (clk_link_rx),
    .wrst    (event_write_reset),
    .w_valid (rx_event_valid),
    .w_data  (rx_event),
    .w_ready (rx_event_ready),
    .rclk    (clk_core),
    .rrst    (event_read_reset),
    .r_valid (fifo_event_valid),
    .r_data  (fifo_event),
    .r_ready (fifo_event_ready)
  );

  // The event FIFO sits by link_piece at the left edge, and its valid flag
  // reached the request engine's slot arbiter through logic on seeds 1 and 2
  // of a trial at d89177e. A two-entry slice gives the engine its events from
  // flip-flops.
  pipe_skid #(.WIDTH($bits(piece_event_t))) event_slice (
    .clk       (clk_core),
    .rst       (event_read_reset),
    .in_valid  (fifo_event_valid),
    .in_data   (fifo_event),
    .in_ready  (fifo_event_ready),
    .out_valid (event_valid),
    .out_data  (event_data),
    .out_ready (event_ready)
  );

  // transmit
  // The transmit gearing is never restarted. A restart cuts a word on the wire
  // and moves the shelf controller's word boundary, which only TRAIN_REQ sets
  // again, and that retrains the link.
  link_tx_io tx_io (
    .eclk_link_tx  (eclk_link_tx),
    .eclk_stop     (1'b0),
    .gear_reset    (1'b0),
    .clk_link_tx   (clk_link_tx),
    .tx_code       (tx_code),
    .tx_word       (tx_word),
    .link_tx_clk   (link_tx_clk),
    .link_tx_frame (link_tx_frame),
    .link_tx_data  (link_tx_data)
  );

  link_tx tx (
    .clk_link_tx   (clk_link_tx),
    .rst_link_tx   (tx_reset),
    .trained       (trained),
    .epoch         (epoch),
    .request_valid (tx_request_valid),
    .request       (tx_request),
    .request_ready (tx_request_ready),
    .tx_code       (tx_code),
    .tx_word       (tx_word)
  );

  // link monitor
  link_monitor monitor (
    .clk_core           (clk_core),
    .rst_core           (monitor_reset),
    .link_rx_reset      (monitor_link_reset),
    .activity           (activity[2]),
    .trained            (trained),
    .framing_lost       (framing_lost),
    .retrain            (retrain),
    .link_up            (link_up),
    .link_rx_reset_req  (link_rx_reset_req),
    .stat_retrain       (link_stats.link_retrain),
    .stat_framing_error (link_stats.framing_error),
    .stat_link_lost     (link_stats.link_lost)
  );

  always_ff @(posedge clk_core)
    if (monitor_reset)
      link_stats.header_error <= 1'b0;
    else
      link_stats.header_error <= event_valid && event_ready && event_data.kind == EV_HEADER;

endmodule
