module mac_rx_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rst_rx_cross,
  input  logic        w_en,
  input  logic [2:0]  w_index,
  input  logic [32:0] w_data,
  input  logic        w_commit,
  output logic        w_room,
  output logic        w_stop,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        rxf_valid,
  output logic [31:0] rxf_data,
  output logic        rxf_last,
  input  logic        rxf_ready,
  output logic        delivered
);

  typedef enum logic [1:0] {
    CLEAR,
    SETTLE,
    RUN
  } state_e;

  // 64 frame slots of 8 words, pointers count frames
  logic [32:0] mem [0:511];
  logic [32:0] read_word;

  logic [6:0]  commit_bin;
  logic [6:0]  commit_gray;
  logic [6:0]  commit_next;
  logic [6:0]  read_bin;
  logic [6:0]  read_gray;
  logic [6:0]  read_next;
  logic [2:0]  read_index;
  logic [6:0]  read_sync;
  logic [6:0]  commit_sync;

  logic        clear_request;
  logic        clear_rx;
  logic        pair_clear;
  logic [1:0]  ack_count;
  logic        ack_rx;
  logic        ack_core;
  logic        rx_reset_core;
  logic        clear_acked;
  logic [3:0]  clear_held;
  logic [1:0]  settle_rx;
  logic        check_rx;
  state_e      state;
  logic [2:0]  wait_count;
  logic        read_enable;
  logic        in_flight;
  logic [1:0]  queued;
  logic        pop;
  logic [32:0] head;
  logic [32:0] tail;

  // write side
  cdc_sync #(.WIDTH(1)) clear_cross (.clk(clk_rx), .rst(rst_rx), .d(clear_request), .q(clear_rx));

  // only a pair clear empties the pointer, so an rx reset alone keeps the
  // committed frames, and the clear may end out of step with clk_rx because the
  // pointer holds while rx is in reset
  assign pair_clear  = rst_rx & clear_request;
  assign commit_next = commit_bin + 1'b1;

  always_ff @(posedge clk_rx or posedge pair_clear)
    if (pair_clear) begin
      commit_bin  <= '0;
      commit_gray <= '0;
    end else if (clear_rx) begin
      commit_bin  <= '0;
      commit_gray <= '0;
    end else if (w_commit) begin
      commit_bin  <= commit_next;
      commit_gray <= commit_next ^ (commit_next >> 1);
    end

  always_ff @(posedge clk_rx)
    if (w_en)
      mem[{commit_bin[5:0], w_index}] <= w_data;

  mac_gray_sync #(.WIDTH(7)) read_cross (.clk(clk_rx), .gray(read_gray), .check(check_rx), .bin(read_sync));

  // keep two slots free, one commit may still be on its way into commit_bin
  always_ff @(posedge clk_rx)
    w_room <= 7'(commit_bin - read_sync) < 7'd63;

  assign w_stop = clear_rx;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      ack_count <= '0;
      ack_rx    <= 1'b0;
      settle_rx <= '0;
    end else begin
      if (!clear_rx)
        ack_count <= '0;
      else if (ack_count != 2'd3)
        ack_count <= ack_count + 1'b1;
      ack_rx <= clear_rx && ack_count == 2'd3;
      if (clear_rx)
        settle_rx <= '0;
      else if (settle_rx != 2'd3)
        settle_rx <= settle_rx + 1'b1;
    end

  assign check_rx = settle_rx == 2'd3;

  // read side
  // rst_rx_cross is a copy of rst_rx that is released in the same cycle and
  // placed beside this synchronizer
  cdc_sync #(.WIDTH(2)) ack_cross (.clk(clk_core), .rst(1'b0), .d({ack_rx, rst_rx_cross}),
                                   .q({ack_core, rx_reset_core}));

  mac_gray_sync #(.WIDTH(7)) commit_cross (.clk(clk_core), .gray(commit_gray), .check(state == RUN),
                                           .bin(commit_sync));

  // pair clear: stop the write side, clear both pointers, release
  assign clear_acked = ack_core || rx_reset_core;

  // rst_core sets the request and the acknowledgement is counted during the
  // reset, so the write side resumes a few rx cycles after the reset ends. An
  // acknowledgement left over from the previous clear does no harm because
  // the read pointer has not moved since.
  always_ff @(posedge clk_core)
    clear_held <= {clear_held[2:0], clear_request && clear_acked};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state         <= CLEAR;
      clear_request <= 1'b1;
      wait_count    <= '0;
    end else
      case (state)
        CLEAR:
          if (&clear_held) begin
            state         <= SETTLE;
            clear_request <= 1'b0;
          end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd7)
            state <= RUN;
        end
        default: ;
      endcase

  // two-word output queue behind the ram so that rxf_data leaves a flop
  assign pop         = rxf_valid && rxf_ready;
  assign read_enable = state == RUN && read_bin != commit_sync &&
                       2'(queued + 2'(in_flight) - 2'(pop)) < 2'd2;
  assign read_next   = read_bin + 1'b1;

  always_ff @(posedge clk_core)
    if (clear_request && clear_acked) begin
      read_bin   <= '0;
      read_gray  <= '0;
      read_index <= '0;
    end else if (read_enable) begin
      read_index <= read_index + 1'b1;
      if (read_index == 3'd7) begin
        read_bin  <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end

  always_ff @(posedge clk_core)
    if (read_enable)
      read_word <= mem[{read_bin[5:0], read_index}];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      in_flight <= 1'b0;
      queued    <= '0;
      rxf_valid <= 1'b0;
    end else if (state != RUN) begin
      in_flight <= 1'b0;
      queued    <= '0;
      rxf_valid <= 1'b0;
    end else begin
      in_flight <= read_enable;
      queued    <= queued + 2'(in_flight) - 2'(pop);
      rxf_valid <= queued + 2'(in_flight) - 2'(pop) != 2'd0;
    end

  always_ff @(posedge clk_core)
    if (in_flight && (queued == 2'd0 || (queued == 2'd1 && pop)))
      head <= read_word;
    else if (pop)
      head <= tail;

  always_ff @(posedge clk_core)
    if (in_flight)
      tail <= read_word;

  assign rxf_data = head[31:0];
  assign rxf_last = head[32];

  always_ff @(posedge clk_core)
    if (rst_core)
      delivered <= 1'b0;
    else
      delivered <= pop && rxf_last;

endmodule
