module packetizer
  import rrs_pkg::*;
  import pi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic [10:0] payload_size,
  input  logic [47:0] port_mac [4],

  input  logic        in_valid,
  input  pi_entry_t   in,
  output logic        in_ready,

  output logic [3:0]  op_valid,
  output frame_op_t   op,
  input  logic [3:0]  op_ready
);

  typedef enum logic [2:0] {
    STEP_ENTRY, STEP_WORD, STEP_TAIL, STEP_HEADER, STEP_FLUSH, STEP_PASS
  } step_e;

  // The frame end flags are kept with frame_left, so the sequencer never compares it.
  // ends: frame_left <= 8, exact: frame_left == 8, two: hold_bytes + frame_left > 8.
  typedef struct packed {
    logic        frame_open;
    logic [10:0] frame_left;
    logic        ends;
    logic        exact;
    logic        two;
    logic [10:0] frame_len;
    logic [28:0] cmd_left;
    logic        cmd_small;
    logic        cmd_zero;
    logic [28:0] offset;
    logic [15:0] frame_number;
    logic [2:0]  hold_bytes;
    logic [10:0] psize;
    logic [47:0] initiator;
    logic [15:0] cid;
  } context_t;

  // input skid register, so in_ready is a flip-flop
  pi_entry_t   entry;
  pi_entry_t   spare;
  logic        entry_valid;
  logic        spare_valid;
  logic        push;
  logic        pop;

  assign in_ready = !spare_valid && !rst_core;
  assign push     = in_valid && in_ready;

  // The data registers load without looking at in_valid, the valid flags say
  // what counts. spare follows the input while it is empty, so its enable
  // does not wait for pop.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      entry_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!entry_valid || pop) begin
      entry_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push)
      spare_valid <= 1'b1;

    if (!entry_valid || pop)
      entry <= spare_valid ? spare : in;
    if (!spare_valid)
      spare <= in;
  end

  // The sequencer works on the context of one port at a time, held in its own
  // register. An entry of another port first swaps the contexts, which takes one cycle
  // and keeps the 4-to-1 context mux out of the sequencer's loop.
  context_t    contexts [4];
  context_t    cur;
  context_t    next;
  logic [1:0]  port;

  step_e       step;
  step_e       current;
  logic [2:0]  header_word;
  logic        header_first;

  logic        same_port;
  logic        swap;
  logic        stall;
  logic        go;

  // same_port holds entry.port == port and is formed wherever either is
  // loaded, so that the swap and go decisions start from a flip-flop. From
  // the port compare, go reached the context enables through seven LUTs
  // (11.51 ns on seed 1 at af0bf28).
  always_ff @(posedge clk_core)
    if (swap)
      same_port <= 1'b1;
    else if (!entry_valid || pop)
      same_port <= (spare_valid ? spare.port : in.port) == port;

  assign swap = entry_valid && !same_port;
  assign go   = entry_valid && same_port && !stall;

  // a data word inside an open frame needs no dispatch cycle
  assign current = (step == STEP_ENTRY && entry.kind == ENTRY_DATA && cur.frame_open) ? STEP_WORD
                                                                                    : step;

  // Header values, registered in every cycle from the working context. A header always
  // follows a cycle of the same entry, and the fields they read do not change during
  // the header, so next_len is valid from header word 0 and the rest from word 2.
  // Word 4 opens the frame with them.
  logic [10:0] next_len;
  logic [28:0] remain;
  logic        remain_small;
  logic        remain_zero;
  logic [10:0] open_left;
  logic        open_ends;
  logic        open_exact;
  logic        open_two;
  logic        flush_next;

  always_ff @(posedge clk_core) begin
    next_len     <= cur.cmd_small ? cur.cmd_left[10:0] : cur.psize;
    remain       <= cur.cmd_left - {18'd0, next_len};
    remain_small <= remain <= {18'd0, cur.psize};
    remain_zero  <= remain == '0;
    open_left    <= next_len - {8'd0, cur.hold_bytes};
    open_ends    <= open_left <= 11'd8;
    open_exact   <= open_left == 11'd8;
    open_two     <= 5'(cur.hold_bytes) + 5'(open_left[3:0]) > 5'd8;
    flush_next   <= next_len == {8'd0, cur.hold_bytes};
  end

  // lane masks of the ring word, selected by the sequencer
  logic [10:0] left;
  logic [2:0]  held;
  logic [3:0]  tail_bytes;
  logic        two_words;
  logic [7:0]  held_lanes;
  logic [7:0]  closing_lanes;
  logic [7:0]  tail_lanes;

  assign left       = cur.frame_left;
  assign held       = cur.hold_bytes;
  assign tail_bytes = 4'(held) + left[3:0];
  assign two_words  = cur.ends && cur.two;

  always_comb
    for (int k = 0; k < 8; k++) begin
      held_lanes[k]    = 3'(k) < held;
      closing_lanes[k] = 4'(k) < tail_bytes;
      tail_lanes[k]    = 4'(k) + 4'd8 < tail_bytes;
    end

  // data frame header
  logic [63:0] header;
  logic [47:0] source;
  logic [31:0] frame_offset;

  assign source       = port_mac[port];
  assign frame_offset = {3'd0, cur.offset};

  always_comb
    case (header_word)
      3'd0: header = {53'd0, next_len + 11'd32};
      3'd1: header = pack_bytes(cur.initiator[47:40], cur.initiator[39:32],
                                cur.initiator[31:24], cur.initiator[23:16],
                                cur.initiator[15:8], cur.initiator[7:0],
                                source[47:40], source[39:32]);
      3'd2: header = pack_bytes(source[31:24], source[23:16], source[15:8], source[7:0],
                                ETHERTYPE[15:8], ETHERTYPE[7:0], {VERSION, TYPE_DATA},
                                {7'd0, cur.cmd_small});
      3'd3: header = pack_bytes(cur.cid[15:8], cur.cid[7:0], frame_offset[31:24],
                                frame_offset[23:16], frame_offset[15:8], frame_offset[7:0],
                                {5'd0, next_len[10:8]}, next_len[7:0]);
      default: header = pack_bytes(cur.frame_number[15:8], cur.frame_number[7:0],
                                   8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0);
    endcase

  // sequencer
  // The op is described here and built one stage later: raw takes the entry data or
  // the header word as it is, otherwise each lane below keep comes from the port's
  // held bytes (from_hold) or from the entry data rotated by turn, and the other
  // lanes are zero.
  logic        emit;
  op_kind_e    op_kind;
  logic        op_last;
  logic        raw;
  logic        raw_header;
  logic [2:0]  turn;
  logic [7:0]  from_hold;
  logic [7:0]  keep;
  logic        hold_write;
  logic        consume;
  logic        close_frame;
  step_e       next_step;

  assign close_frame = (current == STEP_WORD && cur.ends && !two_words) || current == STEP_TAIL;

  always_comb begin
    emit       = 1'b0;
    op_kind    = OP_WRITE;
    op_last    = 1'b0;
    raw        = 1'b0;
    raw_header = 1'b0;
    turn       = held;
    from_hold  = held_lanes;
    keep       = 8'hFF;
    hold_write = 1'b0;
    consume    = 1'b0;
    next       = cur;
    next_step  = step;

    case (current)
      STEP_ENTRY:
        case (entry.kind)
          ENTRY_START: begin
            consume = 1'b1;
            if (!entry.info[0]) begin
              emit           = 1'b1;
              op_kind        = OP_START;
              raw            = 1'b1;
              next.initiator = entry.data[63:16];
              next.cid       = entry.data[15:0];
            end else begin
              next.cmd_left     = entry.data[28:0];
              next.cmd_small    = entry.data[28:0] <= {18'd0, payload_size};
              next.cmd_zero     = entry.data[28:0] == '0;
              next.psize        = payload_size;
              next.offset       = '0;
              next.frame_number = '0;
              next.frame_open   = 1'b0;
              next.hold_bytes   = '0;
            end
          end
          ENTRY_END: begin
            consume         = 1'b1;
            emit            = 1'b1;
            op_kind         = OP_END;
            raw             = 1'b1;
            next.frame_open = 1'b0;
            next.hold_bytes = '0;
          end
          ENTRY_MARK: begin
            consume = 1'b1;
            emit    = 1'b1;
            op_kind = OP_PASS;
            keep    = '0;
          end
          default:
            if (cur.cmd_zero)
              consume = 1'b1;
            else
              next_step = STEP_HEADER;
        endcase

      STEP_WORD: begin
        emit = 1'b1;
        if (!cur.ends) begin
          consume         = !entry.info[0];
          hold_write      = 1'b1;
          next.frame_left = left - 11'd8;
          next.ends       = left <= 11'd16;
          next.exact      = left == 11'd16;
          next.two        = 5'(held) + 5'({~left[3], left[2:0]}) > 5'd8;
          next_step       = entry.info[0] ? STEP_PASS : STEP_ENTRY;
        end else if (two_words)
          next_step = STEP_TAIL;
        else begin
          op_last = 1'b1;
          keep    = closing_lanes;
        end
      end

      STEP_TAIL: begin
        emit      = 1'b1;
        op_last   = 1'b1;
        from_hold = '0;
        keep      = tail_lanes;
      end

      STEP_HEADER: begin
        emit       = 1'b1;
        raw        = 1'b1;
        raw_header = 1'b1;
        turn       = 3'(4'd8 - left[3:0]);
        if (header_word == 3'd0 && !header_first)
          hold_write = 1'b1;
        if (header_word == 3'd4) begin
          next.frame_open = 1'b1;
          next.frame_left = open_left;
          next.ends       = open_ends;
          next.exact      = open_exact;
          next.two        = open_two;
          next.frame_len  = next_len;
          next.cmd_left   = remain;
          next.cmd_small  = remain_small;
          next.cmd_zero   = remain_zero;
          if (header_first)
            next_step = STEP_WORD;
          else if (flush_next)
            next_step = STEP_FLUSH;
          else begin
            consume   = !entry.info[0];
            next_step = entry.info[0] ? STEP_PASS : STEP_ENTRY;
          end
        end
      end

      // the last frame of a command can be shorter than the bytes left over
      STEP_FLUSH: begin
        emit              = 1'b1;
        op_last           = 1'b1;
        keep              = closing_lanes;
        consume           = !entry.info[0];
        next.frame_open   = 1'b0;
        next.hold_bytes   = '0;
        next.offset       = cur.offset + {18'd0, cur.frame_len};
        next.frame_number = cur.frame_number + 16'd1;
        next_step         = entry.info[0] ? STEP_PASS : STEP_ENTRY;
      end

      STEP_PASS: begin
        emit      = 1'b1;
        consume   = 1'b1;
        op_kind   = OP_PASS;
        keep      = '0;
        next_step = STEP_ENTRY;
      end

      default: ;
    endcase

    // a frame edge inside the word leaves its upper bytes for the next frame
    if (close_frame) begin
      next.frame_open   = 1'b0;
      next.offset       = cur.offset + {18'd0, cur.frame_len};
      next.frame_number = cur.frame_number + 16'd1;
      next.hold_bytes   = 3'(4'd8 - left[3:0]);
      if (!cur.exact)
        next_step = STEP_HEADER;
      else begin
        consume   = !entry.info[0];
        next_step = entry.info[0] ? STEP_PASS : STEP_ENTRY;
      end
    end
  end

  assign pop = go && consume;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      port           <= '0;
      cur.frame_open <= 1'b0;
      cur.hold_bytes <= '0;
      for (int p = 0; p < 4; p++) begin
        contexts[p].frame_open <= 1'b0;
        contexts[p].hold_bytes <= '0;
      end
    end else if (swap) begin
      port           <= entry.port;
      cur            <= contexts[entry.port];
      contexts[port] <= cur;
    end else if (go)
      cur <= next;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      step         <= STEP_ENTRY;
      header_word  <= '0;
      header_first <= 1'b0;
    end else if (go) begin
      step <= next_step;
      if (next_step == STEP_HEADER && step != STEP_HEADER) begin
        header_word  <= '0;
        header_first <= current == STEP_ENTRY;
      end else if (step == STEP_HEADER)
        header_word <= header_word + 3'd1;
    end
  end

  // op build
  logic        build_valid;
  logic [1:0]  build_port;
  op_kind_e    build_kind;
  logic        build_last;
  logic [3:0]  build_status;
  logic        build_raw;
  logic        build_raw_header;
  logic [63:0] build_data;
  logic [63:0] build_header;
  logic [2:0]  build_turn;
  logic [7:0]  build_from_hold;
  logic [7:0]  build_keep;
  logic        build_hold_write;
  logic        build_fire;
  logic [55:0] hold [4];
  logic [63:0] rotated;
  logic [63:0] build_hold;
  frame_op_t   built;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      build_valid <= 1'b0;
    else if (go)
      build_valid <= emit;
    else if (build_fire)
      build_valid <= 1'b0;
    if (go) begin
      build_port       <= port;
      build_kind       <= op_kind;
      build_last       <= op_last;
      build_status     <= entry.info;
      build_raw        <= raw;
      build_raw_header <= raw_header;
      build_data       <= entry.data;
      build_header     <= header;
      build_turn       <= turn;
      build_from_hold  <= from_hold;
      build_keep       <= keep;
      build_hold_write <= hold_write;
    end
  end

  // payload rotation
  // The stream word is rotated by the number of held bytes so that it continues the
  // ring word in the hold register. Its own upper bytes land in the low lanes and
  // are held for the next ring word. After a frame edge the same word is rotated
  // again during the header, so the bytes left over start the next frame at lane 0.
  assign build_hold = {8'h00, hold[build_port]};

  always_comb
    for (int k = 0; k < 8; k++)
      rotated[8*k +: 8] = build_data[8*(3'(k) - build_turn) +: 8];

  always_comb begin
    built = '{kind: build_kind, last: build_last, status: 4'd0, data: '0};
    if (build_kind == OP_END)
      built.status = build_status;
    for (int k = 0; k < 8; k++)
      if (build_raw)
        built.data[8*k +: 8] = build_raw_header ? build_header[8*k +: 8] : build_data[8*k +: 8];
      else if (build_keep[k])
        built.data[8*k +: 8] = build_from_hold[k] ? build_hold[8*k +: 8] : rotated[8*k +: 8];
  end

  always_ff @(posedge clk_core)
    if (build_fire && build_hold_write)
      hold[build_port] <= rotated[55:0];

  // op output with a skid register, so neither the sequencer nor the build stage
  // waits on a framer's ready
  frame_op_t  skid;
  logic [3:0] skid_port;
  logic       skid_valid;
  logic       out_taken;

  assign out_taken  = (op_valid & op_ready) != '0;
  assign build_fire = build_valid && !skid_valid;
  assign stall      = build_valid && skid_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      op_valid   <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (op_valid == '0 || out_taken) begin
        if (skid_valid) begin
          op_valid   <= skid_port;
          op         <= skid;
          skid_valid <= 1'b0;
        end else if (build_valid) begin
          op_valid <= 4'b0001 << build_port;
          op       <= built;
        end else
          op_valid <= '0;
      end else if (build_fire) begin
        skid_valid <= 1'b1;
        skid_port  <= 4'b0001 << build_port;
        skid       <= built;
      end
    end
  end

endmodule
