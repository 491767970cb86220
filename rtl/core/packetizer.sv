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

  typedef struct packed {
    logic        frame_open;
    logic [10:0] frame_left;
    logic [10:0] frame_len;
    logic [28:0] cmd_left;
    logic        cmd_small;
    logic [28:0] offset;
    logic [15:0] frame_number;
    logic [55:0] hold;
    logic [2:0]  hold_bytes;
    logic [10:0] psize;
    logic [47:0] initiator;
    logic [15:0] cid;
  } context_t;

  // Every port context is written as a whole from the one next-value computation,
  // so each context register only needs its port's enable.
  context_t    contexts [4];
  context_t    cur;
  context_t    next;

  step_e       step;
  step_e       current;
  logic [2:0]  header_word;
  logic        header_first;
  logic [28:0] remain;
  logic        remain_small;

  logic [1:0]  port;
  logic        skid_valid;
  logic        go;

  assign port = in.port;
  assign cur  = contexts[port];
  assign go   = in_valid && !skid_valid;

  // a data word inside an open frame needs no dispatch cycle
  assign current = (step == STEP_ENTRY && in.kind == ENTRY_DATA && cur.frame_open) ? STEP_WORD
                                                                                 : step;

  // payload rotation
  // The stream word is rotated by the number of held bytes so that it continues the
  // ring word in the hold register. Its own upper bytes land in the low lanes and
  // are held for the next ring word. After a frame edge the same word is rotated
  // again during the header, so the bytes left over start the next frame at lane 0.
  logic [10:0] left;
  logic [2:0]  held;
  logic [2:0]  turn;
  logic [63:0] rotated;
  logic [3:0]  tail_bytes;
  logic        frame_ends;
  logic        two_words;
  logic [63:0] joined;
  logic [63:0] closing;
  logic [63:0] tail;

  assign left       = cur.frame_left;
  assign held       = cur.hold_bytes;
  assign frame_ends = left <= 11'd8;
  assign tail_bytes = 4'(held) + left[3:0];
  assign two_words  = frame_ends && tail_bytes > 4'd8;
  assign turn       = step == STEP_HEADER ? 3'(4'd8 - left[3:0]) : held;

  always_comb
    for (int k = 0; k < 8; k++)
      rotated[8*k +: 8] = in.data[8*(3'(k) - turn) +: 8];

  always_comb
    for (int k = 0; k < 8; k++) begin
      joined[8*k +: 8]  = (3'(k) < held) ? cur.hold[8*k +: 8] : rotated[8*k +: 8];
      closing[8*k +: 8] = (4'(k) < tail_bytes) ? joined[8*k +: 8] : 8'h00;
      tail[8*k +: 8]    = (4'(k) + 4'd8 < tail_bytes) ? rotated[8*k +: 8] : 8'h00;
    end

  // data frame header
  logic [10:0] next_len;
  logic [63:0] header;
  logic [47:0] source;
  logic [31:0] frame_offset;

  assign next_len     = cur.cmd_small ? cur.cmd_left[10:0] : cur.psize;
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
  logic      emit;
  frame_op_t next_op;
  logic      consume;
  logic      flush_next;
  logic      close_frame;
  step_e     next_step;

  assign flush_next  = next_len == {8'd0, held};
  assign close_frame = (current == STEP_WORD && frame_ends && !two_words) || current == STEP_TAIL;

  always_comb begin
    emit      = 1'b0;
    next_op   = '{kind: OP_WRITE, last: 1'b0, status: 4'd0, data: joined};
    consume   = 1'b0;
    next      = cur;
    next_step = step;

    case (current)
      STEP_ENTRY:
        case (in.kind)
          ENTRY_START: begin
            consume = 1'b1;
            if (!in.info[0]) begin
              emit           = 1'b1;
              next_op        = '{kind: OP_START, last: 1'b0, status: 4'd0, data: in.data};
              next.initiator = in.data[63:16];
              next.cid       = in.data[15:0];
            end else begin
              next.cmd_left     = in.data[28:0];
              next.cmd_small    = in.data[28:0] <= {18'd0, payload_size};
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
            next_op         = '{kind: OP_END, last: 1'b0, status: in.info, data: in.data};
            next.frame_open = 1'b0;
            next.hold_bytes = '0;
          end
          ENTRY_MARK: begin
            consume = 1'b1;
            emit    = 1'b1;
            next_op = '{kind: OP_PASS, last: 1'b0, status: 4'd0, data: '0};
          end
          default:
            if (cur.cmd_left == '0)
              consume = 1'b1;
            else
              next_step = STEP_HEADER;
        endcase

      STEP_WORD: begin
        emit = 1'b1;
        if (!frame_ends) begin
          consume         = !in.info[0];
          next.hold       = rotated[55:0];
          next.frame_left = left - 11'd8;
          next_step       = in.info[0] ? STEP_PASS : STEP_ENTRY;
        end else if (two_words)
          next_step = STEP_TAIL;
        else begin
          next_op.last = 1'b1;
          next_op.data = closing;
        end
      end

      STEP_TAIL: begin
        emit         = 1'b1;
        next_op.last = 1'b1;
        next_op.data = tail;
      end

      STEP_HEADER: begin
        emit         = 1'b1;
        next_op.data = header;
        if (header_word == 3'd0 && !header_first)
          next.hold = rotated[55:0];
        if (header_word == 3'd4) begin
          next.frame_open = 1'b1;
          next.frame_left = next_len - {8'd0, held};
          next.frame_len  = next_len;
          next.cmd_left   = remain;
          next.cmd_small  = remain_small;
          if (header_first)
            next_step = STEP_WORD;
          else if (flush_next)
            next_step = STEP_FLUSH;
          else begin
            consume   = !in.info[0];
            next_step = in.info[0] ? STEP_PASS : STEP_ENTRY;
          end
        end
      end

      // the last frame of a command can be shorter than the bytes left over
      STEP_FLUSH: begin
        emit              = 1'b1;
        next_op.last      = 1'b1;
        next_op.data      = closing;
        consume           = !in.info[0];
        next.frame_open   = 1'b0;
        next.hold_bytes   = '0;
        next.offset       = cur.offset + {18'd0, cur.frame_len};
        next.frame_number = cur.frame_number + 16'd1;
        next_step         = in.info[0] ? STEP_PASS : STEP_ENTRY;
      end

      STEP_PASS: begin
        emit      = 1'b1;
        consume   = 1'b1;
        next_op   = '{kind: OP_PASS, last: 1'b0, status: 4'd0, data: '0};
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
      if (left != 11'd8)
        next_step = STEP_HEADER;
      else begin
        consume   = !in.info[0];
        next_step = in.info[0] ? STEP_PASS : STEP_ENTRY;
      end
    end
  end

  assign in_ready = go && consume;

  always_ff @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (rst_core) begin
        contexts[p].frame_open <= 1'b0;
        contexts[p].hold_bytes <= '0;
      end else if (go && port == 2'(p))
        contexts[p] <= next;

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
      remain       <= cur.cmd_left - {18'd0, next_len};
      remain_small <= remain <= {18'd0, cur.psize};
    end
  end

  // op output with a skid register, so the sequencer never waits on a framer's ready
  frame_op_t  skid;
  logic [3:0] skid_port;
  logic       out_taken;

  assign out_taken = (op_valid & op_ready) != '0;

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
        end else if (go && emit) begin
          op_valid <= 4'b0001 << port;
          op       <= next_op;
        end else
          op_valid <= '0;
      end else if (go && emit) begin
        skid_valid <= 1'b1;
        skid_port  <= 4'b0001 << port;
        skid       <= next_op;
      end
    end
  end

endmodule
