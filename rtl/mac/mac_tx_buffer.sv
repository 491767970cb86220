module mac_tx_buffer (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        txb_we,
  input  logic [9:0]  txb_waddr,
  input  logic [63:0] txb_wdata,
  input  logic [10:0] txb_commit,
  output logic [10:0] txb_consumed,
  input  logic        txb_flush_req,
  output logic        txb_flush_ack,
  output logic        txb_tx_reset,

  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,

  output logic [10:0] commit_gray,
  output logic        stop_request,
  output logic        jump,
  output logic        drop_count,
  input  logic [10:0] consumed_gray,
  input  logic        tx_stopped,
  input  logic        tx_done
);

  typedef enum logic [2:0] {
    RUN,
    STOP,
    SAMPLE,
    JUMP,
    SETTLE,
    FLUSHED,
    RELEASE
  } state_e;

  logic [63:0] ram [0:1023];
  logic [63:0] ram_word;

  state_e      state;
  logic [2:0]  wait_count;
  logic [10:0] commit_bin;
  logic [10:0] commit_next;
  logic [10:0] drop_target;
  logic [10:0] jump_target;
  logic        flushing;
  logic [10:0] consumed_sync;
  logic [10:0] consumed_last;
  logic [1:0]  consumed_still;
  logic        stopped_core;
  logic        done_core;
  logic        tx_reset_core;
  logic        keep_sent;
  logic        consumed_settled;
  logic        sample_done;

  // frame buffer, writes refused while the pointers are being resynchronized
  always_ff @(posedge clk_core)
    if (txb_we && !txb_tx_reset)
      ram[txb_waddr] <= txb_wdata;

  always_ff @(posedge clk_tx) begin
    if (read_enable)
      ram_word <= ram[read_address];
    read_data <= ram_word;
  end

  // tx side status
  cdc_sync #(.WIDTH(3)) status_cross (.clk(clk_core), .rst(1'b0), .d({tx_stopped, tx_done, rst_tx}),
                                      .q({stopped_core, done_core, tx_reset_core}));

  mac_gray_sync #(.WIDTH(11)) consumed_cross (.clk(clk_core), .gray(consumed_gray), .check(state == RUN),
                                              .bin(consumed_sync));

  // the tx side steps consumed every 16 ns up to the end of the frames it has
  // sent, and a value seen in five samples running is where it stands
  always_ff @(posedge clk_core) begin
    consumed_last <= consumed_sync;
    if (consumed_sync != consumed_last)
      consumed_still <= '0;
    else if (consumed_still != 2'd3)
      consumed_still <= consumed_still + 1'b1;
  end

  // After a tx reset taken before the jump the sample waits until the tx side
  // has stepped its pointer to the end of the last frame it sent. A flush that
  // the reset meets in STOP or SAMPLE has not yet read that position either.
  assign consumed_settled = consumed_still == 2'd3 && consumed_sync == consumed_last;
  assign sample_done      = state == SAMPLE && wait_count == 3'd3 && (!keep_sent || consumed_settled);

  // A flush drops what was committed when the request was first seen, and
  // frames committed later are held for after the flush. The resynchronization
  // after a reset takes txb_commit as it stands.
  always_ff @(posedge clk_core)
    if (state == RUN)
      drop_target <= txb_commit;

  assign flushing    = drop_count && !txb_tx_reset;
  assign jump_target = flushing ? drop_target : txb_commit;

  // the commit pointer crosses one word per cycle, so the gray code never
  // moves more than one step between two tx samples
  assign commit_next = commit_bin + 1'b1;

  always_ff @(posedge clk_core)
    if (sample_done) begin
      commit_bin  <= jump_target;
      commit_gray <= jump_target ^ (jump_target >> 1);
    end else if (state == RUN && commit_bin != txb_commit) begin
      commit_bin  <= commit_next;
      commit_gray <= commit_next ^ (commit_next >> 1);
    end

  // flush and resynchronization after a reset of either side
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state         <= STOP;
      stop_request  <= 1'b1;
      jump          <= 1'b0;
      drop_count    <= 1'b0;
      txb_flush_ack <= 1'b0;
      txb_tx_reset  <= 1'b1;
      txb_consumed  <= '0;
      wait_count    <= '0;
      keep_sent     <= 1'b0;
    end else if (tx_reset_core && state != FLUSHED) begin
      state         <= STOP;
      stop_request  <= 1'b1;
      jump          <= 1'b0;
      drop_count    <= txb_flush_req;
      txb_flush_ack <= 1'b0;
      txb_tx_reset  <= 1'b1;
      if (state == RUN || state == STOP || state == SAMPLE)
        keep_sent <= 1'b1;
    end else
      case (state)
        RUN: begin
          if (consumed_still == 2'd3 && consumed_sync == consumed_last)
            txb_consumed <= consumed_sync;
          if (txb_flush_req) begin
            state        <= STOP;
            stop_request <= 1'b1;
            drop_count   <= 1'b1;
          end
        end
        STOP:
          if (stopped_core && !done_core) begin
            state      <= SAMPLE;
            wait_count <= '0;
          end

        // The tx side moved consumed to its last frame end before it raised
        // stopped, and the gray value settles within three cycles. After a tx
        // reset taken before the jump, txb_consumed holds the end of the last
        // frame sent until txb_tx_reset falls.
        SAMPLE: begin
          if (wait_count != 3'd3)
            wait_count <= wait_count + 1'b1;
          if (sample_done) begin
            state        <= JUMP;
            jump         <= 1'b1;
            txb_consumed <= flushing || keep_sent ? consumed_sync : jump_target;
          end
        end
        JUMP:
          if (done_core) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd7) begin
            if (drop_count) begin
              state         <= FLUSHED;
              txb_flush_ack <= 1'b1;
            end else begin
              state        <= RELEASE;
              stop_request <= 1'b0;
            end
          end
        end
        // a tx reset here rejoins on the jump level that is still high, but it
        // is run through the jump again once the flush ends
        FLUSHED: begin
          if (tx_reset_core)
            txb_tx_reset <= 1'b1;
          if (!txb_flush_req) begin
            txb_flush_ack <= 1'b0;
            drop_count    <= 1'b0;
            if (txb_tx_reset || tx_reset_core) begin
              state <= STOP;
              jump  <= 1'b0;
            end else begin
              state        <= RELEASE;
              stop_request <= 1'b0;
              txb_consumed <= commit_bin;
            end
          end
        end
        // jump stays high until the tx side runs, because a jump seen low
        // before the stop request sends it back to stopped
        RELEASE:
          if (!stopped_core) begin
            state        <= RUN;
            jump         <= 1'b0;
            drop_count   <= 1'b0;
            txb_tx_reset <= 1'b0;
            txb_consumed <= commit_bin;
            keep_sent    <= 1'b0;
          end
        default:
          state <= STOP;
      endcase

endmodule
