module resp_framer
  import rrs_pkg::*;
  import pi_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic [47:0] port_mac,
  input  logic        link_up,

  input  logic        op_valid,
  input  frame_op_t   op,
  output logic        op_ready,

  input  logic        reject_valid,
  input  reject_t     reject,
  output logic        reject_ready,
  output logic        cmd_closed,

  output logic        txb_we,
  output logic [9:0]  txb_waddr,
  output logic [63:0] txb_wdata,
  output logic [10:0] txb_commit,
  input  logic [10:0] txb_consumed,
  output logic        txb_flush_req,
  input  logic        txb_flush_ack,
  input  logic        txb_tx_reset,

  output logic [10:0] ring_free,

  output logic        data_frame,
  output logic        status_frame,
  output logic        errlog_valid,
  output errlog_t     errlog,
  input  logic        errlog_ready
);

  typedef enum logic [2:0] {
    MODE_RUN, MODE_FLUSH, MODE_SETTLE, MODE_CLOSE, MODE_RELEASE, MODE_RESEND, MODE_RESET
  } mode_e;

  typedef struct packed {
    logic [15:0] cid;
    logic [47:0] initiator_mac;
  } track_t;

  localparam int SETTLE_CYCLES  = 4;
  localparam int REJECT_ENTRIES = 16;

  mode_e       mode;
  logic [10:0] write_ptr;
  logic [10:0] frame_end;
  logic [10:0] used;
  logic        link_seen;
  logic [7:0]  frames_written;
  logic [7:0]  frames_due;
  logic [7:0]  frames_committed;
  logic        loss_pending;
  logic        outage;
  logic [11:0] outage_left;
  logic [2:0]  settle;

  // current command
  logic        cmd_open;
  logic        doomed;
  status_e     doom_status;
  logic [15:0] cur_cid;
  logic [47:0] cur_initiator;

  // status frame writer
  logic        sf_active;
  logic [2:0]  sf_word;
  logic [15:0] sf_cid;
  logic [47:0] sf_initiator;
  status_e     sf_status;
  logic [31:0] sf_good;
  logic [31:0] sf_detail;
  logic [63:0] sf_data;
  logic        log_due;

  // Accepted commands from their END until their status frame has been sent.
  // Entries from head to send have a status frame in the ring, those from send
  // to tail wait to be written again after a flush or a tx reset.
  logic [10:0] track_end [32];
  track_t      track_ram [32];
  logic [5:0]  track_head;
  logic [5:0]  track_send;
  logic [5:0]  track_tail;
  status_e     resend_status;
  track_t      track_resend;
  logic        head_sent;

  // Rejections, moved out of the parser's queue as soon as there is room. The
  // entries from send to logged had a status frame that was dropped.
  reject_t     reject_ram [REJECT_ENTRIES];
  logic [10:0] reject_end [REJECT_ENTRIES];
  logic [4:0]  reject_head;
  logic [4:0]  reject_send;
  logic [4:0]  reject_logged;
  logic [4:0]  reject_tail;
  logic        reject_full;
  reject_t     reject_next;
  logic        reject_due;
  logic        reject_first;
  logic        reject_sent;

  // end of the frames known to have left the wire
  logic [10:0] sent_point;
  logic [10:0] sent_held;
  logic        hold_sent;
  logic        follow_sent;

  assign used         = write_ptr - txb_consumed;
  assign sent_point   = hold_sent ? sent_held : txb_consumed;
  assign track_resend = track_ram[track_send[4:0]];
  assign reject_full  = reject_tail == {!reject_head[4], reject_head[3:0]};
  assign reject_due   = reject_send != reject_tail;
  assign reject_first = reject_send == reject_logged;
  assign reject_next  = reject_ram[reject_send[3:0]];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] since_end;
  logic [10:0] since_reject;
  /* verilator lint_on UNUSEDSIGNAL */
  assign since_end    = sent_point - track_end[track_head[4:0]];
  assign since_reject = sent_point - reject_end[reject_head[3:0]];
  assign head_sent    = track_head != track_send && !since_end[10];
  assign reject_sent  = reject_head != reject_send && !since_reject[10];

  always_comb
    case (sf_word)
      3'd0: sf_data = {53'd0, 11'd32};
      3'd1: sf_data = pack_bytes(sf_initiator[47:40], sf_initiator[39:32], sf_initiator[31:24],
                                 sf_initiator[23:16], sf_initiator[15:8], sf_initiator[7:0],
                                 port_mac[47:40], port_mac[39:32]);
      3'd2: sf_data = pack_bytes(port_mac[31:24], port_mac[23:16], port_mac[15:8], port_mac[7:0],
                                 ETHERTYPE[15:8], ETHERTYPE[7:0], {VERSION, TYPE_STATUS}, 8'h00);
      3'd3: sf_data = pack_bytes(sf_cid[15:8], sf_cid[7:0], sf_status, 8'h00,
                                 sf_good[31:24], sf_good[23:16], sf_good[15:8], sf_good[7:0]);
      default: sf_data = pack_bytes(sf_detail[31:24], sf_detail[23:16], sf_detail[15:8],
                                    sf_detail[7:0], 8'h00, 8'h00, 8'h00, 8'h00);
    endcase

  // op intake
  // The packetizer sits beside its engine and the framer under its port's pins, so
  // the ops pass a register at each end and op_ready is a flip-flop. The kind and
  // status are decoded ahead of the intake to keep the acceptance logic shallow.
  typedef struct packed {
    logic      write;
    logic      pass;
    logic      start;
    logic      finish;
    logic      good;
    frame_op_t op;
  } intake_t;

  intake_t arriving;
  intake_t queued;
  logic    queued_valid;
  logic    queued_ready;

  assign arriving = '{write: op.kind == OP_WRITE, pass: op.kind == OP_PASS,
                      start: op.kind == OP_START, finish: op.kind == OP_END,
                      good: op.status == 4'd0, op: op};

  pipe_skid #(.WIDTH($bits(intake_t))) u_op_intake (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_valid  (op_valid),
    .in_data   (arriving),
    .in_ready  (op_ready),
    .out_valid (queued_valid),
    .out_data  (queued),
    .out_ready (queued_ready)
  );

  // op acceptance
  status_e end_status;
  logic    end_good;
  logic    log_free;
  logic    room_word;
  logic    room_frame;
  logic    run_idle;
  logic    reject_pick;
  logic    take_reject;
  logic    take_write;
  logic    take_pass;
  logic    take_start;
  logic    take_end;
  logic    loss;

  // doom_status is never ST_GOOD, so a doomed command never ends good
  assign end_status = doomed ? doom_status : status_e'({4'd0, queued.op.status});
  assign end_good   = !doomed && queued.good;
  assign log_free   = !errlog_valid && !log_due;
  assign loss       = link_seen && !link_up;
  assign run_idle   = mode == MODE_RUN && !sf_active && !txb_tx_reset && !loss && !loss_pending;

  // a rejection whose status frame was dropped goes again without a log entry
  assign reject_pick = !outage && !cmd_open && room_frame && reject_due &&
                       (log_free || !reject_first);
  assign take_reject = run_idle && reject_pick;

  // A rejection can only be ahead of a START, because WRITE, PASS and END come while
  // a command is open. Only take_start therefore waits on the rejection logic.
  assign take_write   = queued_valid && queued.write && run_idle && (doomed || room_word);
  assign take_pass    = queued_valid && queued.pass && run_idle;
  assign take_start   = queued_valid && queued.start && run_idle && !reject_pick;
  assign take_end     = queued_valid && queued.finish && run_idle && room_frame &&
                        (end_good || log_free);
  assign queued_ready = take_write || take_pass || take_start || take_end;

  assign reject_ready = !reject_full && !rst_core;

  // Data registers load whenever their owner is idle, so only the flags below wait
  // on the acceptance logic. The status frame fields are picked by mode and cmd_open,
  // because an END is taken only while a command is open and a rejection only while
  // none is.
  always_ff @(posedge clk_core) begin
    txb_waddr <= write_ptr[9:0];
    txb_wdata <= sf_active ? sf_data : queued.op.data;

    if (!cmd_open) begin
      cur_initiator <= queued.op.data[63:16];
      cur_cid       <= queued.op.data[15:0];
    end

    if (!sf_active) begin
      if (mode == MODE_RESEND) begin
        sf_cid       <= track_resend.cid;
        sf_initiator <= track_resend.initiator_mac;
        sf_status    <= resend_status;
      end else if (cmd_open) begin
        sf_cid       <= cur_cid;
        sf_initiator <= cur_initiator;
        sf_status    <= end_status;
      end else begin
        sf_cid       <= reject_next.cid;
        sf_initiator <= reject_next.initiator_mac;
        sf_status    <= reject_next.status;
      end
      sf_good   <= mode == MODE_RUN && cmd_open && !doomed ? queued.op.data[63:32] : '0;
      sf_detail <= mode == MODE_RUN && cmd_open && !doomed ? queued.op.data[31:0] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    txb_we       <= 1'b0;
    status_frame <= 1'b0;
    cmd_closed   <= 1'b0;

    if (rst_core) begin
      mode          <= MODE_RESET;
      write_ptr     <= '0;
      frame_end     <= '0;
      txb_commit    <= '0;
      txb_flush_req <= 1'b0;
      link_seen     <= 1'b0;
      loss_pending  <= 1'b0;
      outage        <= 1'b0;
      outage_left   <= '0;
      cmd_open      <= 1'b0;
      doomed        <= 1'b0;
      sf_active     <= 1'b0;
      track_head    <= '0;
      track_send    <= '0;
      track_tail    <= '0;
      reject_head   <= '0;
      reject_send   <= '0;
      reject_logged <= '0;
      reject_tail   <= '0;
      hold_sent     <= 1'b0;
      follow_sent   <= 1'b0;
      sent_held     <= '0;
      errlog_valid  <= 1'b0;
      log_due       <= 1'b0;
    end else begin
      link_seen <= link_up;
      if (loss && mode != MODE_RESET)
        loss_pending <= 1'b1;

      // Commands that reach the framer from the loss until the link is back were open
      // at the loss, so they end PATH_DOWN and no rejection is taken ahead of them. The
      // hold also ends 4,095 cycles (46.8 us) after the flush, so a link that stays down
      // does not keep the PATH_DOWN rejections of new commands waiting.
      if (loss) begin
        outage      <= 1'b1;
        outage_left <= '1;
      end else if (mode == MODE_RUN && !loss_pending) begin
        if (link_up || outage_left == '0)
          outage <= 1'b0;
        if (outage_left != '0)
          outage_left <= outage_left - 1'b1;
      end

      // rejection intake
      if (reject_valid && !reject_full) begin
        reject_ram[reject_tail[3:0]] <= reject;
        reject_tail <= reject_tail + 5'd1;
      end

      // the error log entry repeats the status frame fields
      if (log_due) begin
        log_due      <= 1'b0;
        errlog_valid <= 1'b1;
        errlog       <= '{port: PORT, status: sf_status, cid: sf_cid, good_bytes: sf_good,
                          detail: sf_detail};
      end else if (errlog_valid && errlog_ready)
        errlog_valid <= 1'b0;

      // status frame words
      if (sf_active) begin
        txb_we    <= 1'b1;
        write_ptr <= write_ptr + 11'd1;
        sf_word   <= sf_word + 3'd1;
        if (sf_word == 3'd4) begin
          sf_active    <= 1'b0;
          txb_commit   <= write_ptr + 11'd1;
          frame_end    <= write_ptr + 11'd1;
          status_frame <= mode != MODE_RESET && !txb_tx_reset;
        end
      end

      case (mode)
        MODE_RUN: begin
          if (head_sent) begin
            track_head <= track_head + 6'd1;
            cmd_closed <= 1'b1;
          end
          if (reject_sent)
            reject_head <= reject_head + 5'd1;

          if (take_reject) begin
            sf_active    <= 1'b1;
            sf_word      <= '0;
            log_due      <= reject_first;
            reject_end[reject_send[3:0]] <= write_ptr + 11'd5;
            reject_send  <= reject_send + 5'd1;
            if (reject_first)
              reject_logged <= reject_logged + 5'd1;
          end

          if (take_write && !doomed) begin
            txb_we    <= 1'b1;
            write_ptr <= write_ptr + 11'd1;
            if (queued.op.last)
              frame_end <= write_ptr + 11'd1;
          end

          if (take_pass && !doomed)
            txb_commit <= frame_end;

          if (take_start) begin
            cmd_open    <= 1'b1;
            doomed      <= outage || !link_up;
            doom_status <= ST_PATH_DOWN;
          end

          if (take_end) begin
            cmd_open  <= 1'b0;
            doomed    <= 1'b0;
            sf_active <= 1'b1;
            sf_word   <= '0;
            // a failed command loses every frame it has not committed
            if (!end_good) begin
              write_ptr <= txb_commit;
              frame_end <= txb_commit;
              log_due   <= 1'b1;
            end
            track_end[track_tail[4:0]] <= (end_good ? write_ptr : txb_commit) + 11'd5;
            track_ram[track_tail[4:0]] <= '{cid: cur_cid, initiator_mac: cur_initiator};
            track_send <= track_send + 6'd1;
            track_tail <= track_tail + 6'd1;
          end

          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if ((loss || loss_pending) && !sf_active) begin
            mode          <= MODE_FLUSH;
            loss_pending  <= 1'b0;
            txb_flush_req <= 1'b1;
          end
        end

        // the mac ends the frame on the wire and stops
        MODE_FLUSH: begin
          settle <= '0;
          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if (txb_flush_ack)
            mode <= MODE_SETTLE;
        end

        // consumed crosses on its own synchronizer, so it is read a few cycles after ack
        MODE_SETTLE: begin
          settle <= settle + 3'd1;
          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if (settle == 3'(SETTLE_CYCLES - 1)) begin
            mode          <= MODE_CLOSE;
            write_ptr     <= txb_commit;
            frame_end     <= txb_commit;
            resend_status <= ST_PATH_DOWN;
            if (cmd_open) begin
              doomed      <= 1'b1;
              doom_status <= ST_PATH_DOWN;
            end
          end
        end

        // close what was sent, then put the rest back to be written again
        MODE_CLOSE:
          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if (head_sent || reject_sent) begin
            if (head_sent) begin
              track_head <= track_head + 6'd1;
              cmd_closed <= 1'b1;
            end
            if (reject_sent)
              reject_head <= reject_head + 5'd1;
          end else begin
            track_send    <= track_head;
            reject_send   <= reject_head;
            hold_sent     <= 1'b0;
            txb_flush_req <= 1'b0;
            mode          <= MODE_RELEASE;
          end

        MODE_RELEASE:
          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if (!txb_flush_ack)
            mode <= MODE_RESEND;

        // every tracked command that lost its status frame gets a new one
        MODE_RESEND:
          if (txb_tx_reset)
            mode <= MODE_RESET;
          else if (!sf_active) begin
            if (track_send == track_tail)
              mode <= MODE_RUN;
            else if (room_frame && log_free) begin
              sf_active    <= 1'b1;
              sf_word      <= '0;
              log_due      <= 1'b1;
              track_end[track_send[4:0]] <= write_ptr + 11'd5;
              track_send   <= track_send + 6'd1;
            end
          end

        // The ring is empty after a tx reset and the pointers restart at zero.
        // Until txb_tx_reset falls the MAC keeps txb_consumed at the end of
        // frames that have left, and any ring position can be such an end.
        MODE_RESET: begin
          sf_active     <= 1'b0;
          txb_flush_req <= 1'b0;
          loss_pending  <= 1'b0;
          write_ptr     <= '0;
          frame_end     <= '0;
          txb_commit    <= '0;
          txb_we        <= 1'b0;
          if (txb_tx_reset) begin
            if (follow_sent)
              sent_held <= txb_consumed;
          end else begin
            mode          <= MODE_CLOSE;
            hold_sent     <= 1'b1;
            resend_status <= ST_ABORTED;
            if (cmd_open) begin
              doomed      <= 1'b1;
              doom_status <= ST_ABORTED;
            end
          end
        end

        default: mode <= MODE_RESET;
      endcase

      // The sent position is read again during the reset unless the flush has
      // passed its jump, because the jump moves the transmit side past the frames
      // it drops. Until then the MAC keeps the end of the last frame sent.
      if (txb_tx_reset && mode != MODE_RESET) begin
        write_ptr   <= '0;
        frame_end   <= '0;
        txb_commit  <= '0;
        follow_sent <= mode == MODE_RUN || mode == MODE_FLUSH || mode == MODE_RESEND || hold_sent;
        if (!hold_sent)
          sent_held <= txb_consumed;
      end
    end
  end

  // Data frames are counted when committed. A commit can cover several frames,
  // so the pulses are paced out one per cycle.
  always_comb begin
    frames_committed = '0;
    if (sf_active && sf_word == 3'd4 && mode != MODE_RESET && !txb_tx_reset)
      frames_committed = frames_written;
    else if (take_pass && !doomed)
      frames_committed = frames_written;
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      frames_written <= '0;
      frames_due     <= '0;
      data_frame     <= 1'b0;
    end else begin
      data_frame <= frames_due != '0;
      frames_due <= frames_due - 8'(frames_due != '0) + frames_committed;

      if (frames_committed != '0 || mode == MODE_RESET || mode == MODE_SETTLE)
        frames_written <= '0;
      else if (!doomed)
        if (take_pass || (take_end && !queued.good))
          frames_written <= '0;
        else if (take_write && queued.op.last)
          frames_written <= frames_written + 8'd1;
    end

  // Ring space is registered one word short, because one more word can be written
  // while the flags are one cycle old.
  always_ff @(posedge clk_core)
    if (rst_core) begin
      ring_free  <= '0;
      room_word  <= 1'b0;
      room_frame <= 1'b0;
    end else begin
      ring_free  <= mode == MODE_RESET ? '0 : 11'd1024 - used;
      room_word  <= used <= 11'd1022;
      room_frame <= used <= 11'd1018;
    end

endmodule
