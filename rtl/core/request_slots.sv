module request_slots
  import rrs_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            rst_core_por,
  input  logic [1:0]      epoch,
  input  logic [15:0]     tag_timeout_us,

  // per-port pointers and ended commands
  input  logic [7:0][6:0] head_ptr,
  input  logic [7:0][6:0] live_start,
  input  logic [7:0][6:0] alloc_ptr,
  input  logic [7:0]      abort_active,
  input  logic [7:0][4:0] abort_entry,
  input  logic [7:0]      ended_valid,
  input  logic [7:0][4:0] ended_entry,

  input  logic            alloc_valid,
  input  logic [8:0]      alloc_tag,
  input  logic            alloc_lap,
  input  logic [4:0]      alloc_entry,
  input  logic [5:0]      alloc_words,
  input  logic            alloc_void,
  output logic            alloc_ready,
  output logic [7:0][6:0] freed_ptr,

  input  logic            event_valid,
  input  piece_event_t    event_data,
  output logic            event_ready,

  input  logic            arm_valid,
  input  logic [8:0]      arm_tag,
  input  logic [2:0]      arm_gen,
  output logic            arm_ready,

  output logic            request_valid,
  output logic [8:0]      request_tag,
  output logic [2:0]      request_gen,
  output logic [1:0]      request_epoch,
  output logic            request_retry,
  output logic            request_lap,
  input  logic            request_ready,

  output logic [7:0]      head_ready,
  output logic [7:0]      head_failed,
  output logic            result_valid,
  output logic [2:0]      result_port,
  output logic [4:0]      result_entry,

  output logic [7:0]      stale_piece,
  output logic [7:0]      link_crc_error,
  output logic [7:0]      tag_timeout
);

  typedef enum logic [1:0] {S_FREE, S_OPEN, S_DONE, S_VOID} slot_state_e;
  typedef enum logic [1:0] {OP_EVENT, OP_TIMEOUT, OP_CONSUME, OP_ISSUE} op_e;

  typedef struct packed {
    slot_state_e state;
    logic [2:0]  gen;
    logic [1:0]  tries;
    logic        lap;
    logic [4:0]  entry;
    logic [5:0]  words;
    logic [39:0] marks;
  } slot_t;

  typedef struct packed {
    op_e         op;
    logic [8:0]  tag;
    logic [2:0]  gen;
    logic        piece;
    logic        epoch_ok;
    logic        crc_ok;
    logic [5:0]  offset;
    logic [5:0]  count;
    logic        lap;
    logic [4:0]  entry;
    logic [5:0]  words;
    logic        void_chunk;
  } op_t;

  typedef struct packed {
    op_e         op;
    logic [8:0]  tag;
    logic [2:0]  gen;
    logic        piece;
    logic        epoch_ok;
    logic        crc_ok;
    logic [39:0] mask;
    logic        lap;
    logic [4:0]  entry;
    logic [5:0]  words;
    logic        void_chunk;
  } work_t;

  // Bits at and above the chunk length start marked, so a full map means
  // complete. The thermometer is built from two 3-bit halves to keep the
  // comparisons out of carry chains.
  function automatic logic [39:0] above(input logic [5:0] position);
    logic [39:0] bits;
    logic [7:0]  high_below;
    logic [7:0]  high_equal;
    logic [7:0]  low_within;
    for (int i = 0; i < 8; i++) begin
      high_below[i] = position[5:3] < 3'(i);
      high_equal[i] = position[5:3] == 3'(i);
      low_within[i] = position[2:0] <= 3'(i);
    end
    for (int i = 0; i < 40; i++)
      bits[i] = high_below[i / 8] || (high_equal[i / 8] && low_within[i % 8]);
    return bits;
  endfunction

  logic take_timeout;
  logic take_consume;
  logic take_alloc;
  logic take_event;

  // power-on clear
  // The slot, sent-generation and timer tables have no reset. A power-on reset
  // writes every entry once, with the pipeline and the timer scan idle, so that
  // no slot starts open or armed with contents left from before the reset.
  logic       clear_active;
  logic [8:0] clear_index;

  always_ff @(posedge clk_core) begin
    if (rst_core_por) begin
      clear_active <= 1'b1;
      clear_index  <= '0;
    end else if (clear_active) begin
      clear_index <= clear_index + 9'd1;
      if (&clear_index)
        clear_active <= 1'b0;
    end
  end

  // slot table, one write and a read of two cycles
  // The read data is registered once more in the fabric to keep the block
  // RAM's clock-to-output off stage 2. A read in the cycle of a write to the
  // same slot may return anything, because stage 2 takes that slot from the
  // second write-behind copy.
  (* no_rw_check *)
  slot_t      table_ram [0:511];
  logic       table_we;
  logic [8:0] table_waddr;
  slot_t      table_wdata;
  logic [8:0] table_raddr;
  slot_t      table_rdata;
  slot_t      table_rdata_q;

  always_ff @(posedge clk_core) begin
    if (table_we)
      table_ram[table_waddr] <= table_wdata;
    table_rdata   <= table_ram[table_raddr];
    table_rdata_q <= table_rdata;
  end

  // generation of the last read that left each slot
  // Every issue counts on from this copy and not from the slot table, so a
  // request that is dropped before it leaves uses up no generation. No bypass
  // is needed. A read leaves only while its chunk is unpopped, and the slot's
  // next allocation reads this copy at least seven cycles after the pop.
  (* no_rw_check *)
  logic [2:0] sent_ram [0:511];
  logic [2:0] sent_rdata;
  logic [2:0] sent_rdata_q;

  always_ff @(posedge clk_core) begin
    if (clear_active)
      sent_ram[clear_index] <= '0;
    else if (arm_valid && arm_ready)
      sent_ram[arm_tag] <= arm_gen;
    sent_rdata   <= sent_ram[table_raddr];
    sent_rdata_q <= sent_rdata;
  end

`ifndef SYNTHESIS
  // each read that leaves a slot carries the generation after the one before
  logic [511:0] sent_known;

  initial sent_known = '0;

  always @(posedge clk_core)
    if (clear_active)
      sent_known[clear_index] <= 1'b1;
    else if (arm_valid && arm_ready) begin
      if (sent_known[arm_tag] && arm_gen != sent_ram[arm_tag] + 3'd1)
        $error("%m: slot %0d sent generation %0d after %0d", arm_tag, arm_gen, sent_ram[arm_tag]);
      sent_known[arm_tag] <= 1'b1;
    end
`endif

  // microsecond strobe, 87 and 88 cycles in turn at 87.5 MHz
  logic [6:0]  tick_count;
  logic        tick_long;
  logic        tick;
  logic [16:0] now_us;

  assign tick = tick_count == (tick_long ? 7'd87 : 7'd86);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tick_count <= '0;
      tick_long  <= 1'b0;
      now_us     <= '0;
    end else if (tick) begin
      tick_count <= '0;
      tick_long  <= !tick_long;
      now_us     <= now_us + 17'd1;
    end else
      tick_count <= tick_count + 7'd1;
  end

  // timer table
  // Armed when the read request leaves, so the wait in front of the link does
  // not count. The scan fires after N + 1 strobes, which is never less than N us.
  typedef struct packed {
    logic        armed;
    logic [2:0]  gen;
    logic [16:0] stamp;
  } timer_t;

  (* no_rw_check *)
  timer_t     timer_ram [0:511];
  logic       timer_we;
  logic [8:0] timer_waddr;
  timer_t     timer_wdata;
  timer_t     timer_rdata;
  logic [8:0] scan_index;

  always_ff @(posedge clk_core) begin
    if (timer_we)
      timer_ram[timer_waddr] <= timer_wdata;
    timer_rdata <= timer_ram[scan_index];
  end

  // scan, one slot per cycle in five steps: read, register, subtract, compare, act
  logic        read_valid;
  logic [8:0]  read_tag;
  logic        look_valid;
  logic [8:0]  look_tag;
  timer_t      look;
  logic        judge_valid;
  logic [8:0]  judge_tag;
  logic [2:0]  judge_gen;
  logic [16:0] judge_stamp;
  logic [5:0]  judge_distance;
  logic [6:0]  judge_span;
  logic [16:0] judge_age;
  logic        fire_due;
  logic [8:0]  fire_tag;
  logic [2:0]  fire_gen;
  logic [16:0] fire_stamp;
  logic        fire;
  logic        timeout_pending;
  logic [8:0]  timeout_tag;
  logic [2:0]  timeout_gen;
  logic        timeout_take;
  logic [5:0]  look_distance;
  logic [6:0]  look_span;
  logic [16:0] look_age;

  // arms written since the slot was read, which make its entry out of date
  logic [3:0]       arm_seen;
  logic [3:0][8:0]  arm_seen_tag;
  logic             fire_stale;

  always_comb begin
    fire_stale = 1'b0;
    for (int i = 0; i < 4; i++)
      if (arm_seen[i] && arm_seen_tag[i] == fire_tag)
        fire_stale = 1'b1;
  end

  // a slot is live between the first slot that is neither consumed nor lost and the allocation pointer
  assign look_distance = look_tag[5:0] - live_start[look_tag[8:6]][5:0];
  assign look_span     = alloc_ptr[look_tag[8:6]] - live_start[look_tag[8:6]];
  assign look_age      = now_us - look.stamp;

  // a fire that finds a timeout still waiting is left for the next round
  assign fire = fire_due && !fire_stale && (!timeout_pending || timeout_take);

  assign timer_we    = clear_active || fire || (arm_valid && arm_ready);
  assign timer_waddr = clear_active ? clear_index : fire ? fire_tag : arm_tag;
  assign timer_wdata = clear_active ? '0
                     : fire ? '{armed: 1'b0, gen: fire_gen, stamp: fire_stamp}
                            : '{armed: 1'b1, gen: arm_gen, stamp: now_us};
  assign arm_ready   = !fire;

  always_ff @(posedge clk_core) begin
    if (rst_core || clear_active) begin
      scan_index      <= '0;
      read_valid      <= 1'b0;
      look_valid      <= 1'b0;
      judge_valid     <= 1'b0;
      fire_due        <= 1'b0;
      timeout_pending <= 1'b0;
      arm_seen        <= '0;
    end else begin
      scan_index  <= scan_index + 9'd1;
      read_valid  <= 1'b1;
      look_valid  <= read_valid;
      judge_valid <= look_valid && look.armed;
      fire_due    <= judge_valid && {1'b0, judge_distance} < judge_span &&
                     judge_age > {1'b0, tag_timeout_us};
      arm_seen    <= {arm_seen[2:0], arm_valid && arm_ready};

      if (fire)
        timeout_pending <= 1'b1;
      else if (timeout_take)
        timeout_pending <= 1'b0;
    end

    read_tag       <= scan_index;
    look_tag       <= read_tag;
    look           <= timer_rdata;
    judge_tag      <= look_tag;
    judge_gen      <= look.gen;
    judge_stamp    <= look.stamp;
    judge_distance <= look_distance;
    judge_span     <= look_span;
    judge_age      <= look_age;
    fire_tag       <= judge_tag;
    fire_gen       <= judge_gen;
    fire_stamp     <= judge_stamp;
    arm_seen_tag   <= {arm_seen_tag[2:0], arm_tag};
    if (fire) begin
      timeout_tag <= fire_tag;
      timeout_gen <= fire_gen;
    end
  end

  // consumption follows the heads
  // The candidate is registered and rests for a cycle after each take, so
  // that it never names the slot just taken.
  logic [7:0][6:0] consume_ptr;
  logic            consume_any;
  logic [8:0]      consume_tag;
  logic [2:0]      consume_port;
  logic            consume_rest;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      consume_any  <= 1'b0;
      consume_rest <= 1'b0;
    end else begin
      consume_rest <= take_consume;
      consume_any  <= 1'b0;
      for (int p = 7; p >= 0; p--)
        if (consume_ptr[p] != head_ptr[p]) begin
          consume_any  <= !take_consume && !consume_rest;
          consume_port <= 3'(p);
          consume_tag  <= {3'(p), consume_ptr[p][5:0]};
        end
    end
  end

  // request queue
  // sixteen entries fill the distributed RAM that eight would use
  localparam int REQUEST_DEPTH = 16;

  logic [15:0] request_ram [0:REQUEST_DEPTH-1];
  logic [3:0]  request_head;
  logic [3:0]  request_tail;
  logic [4:0]  request_level;
  logic        request_push;
  logic [15:0] request_wdata;
  logic        request_pop;
  logic        request_room;
  logic        alloc_room;

  // ops that can push are let in only while their pushes fit behind those in flight
  logic [1:0]  pushes_in_flight;

  // Room is registered for timing, so it also counts the op taken in the
  // cycle it was computed.
  always_ff @(posedge clk_core) begin
    request_room <= {1'b0, request_level} + {4'd0, pushes_in_flight} + 6'd1 < 6'(REQUEST_DEPTH);
    alloc_room   <= {1'b0, request_level} + {4'd0, pushes_in_flight} + 6'd1 < 6'(REQUEST_DEPTH / 2);
  end

  // the ready flags are swept for 64 cycles after a reset, with the pipeline idle
  logic [5:0] sweep_index;
  logic       sweep_active;

  // stage 1: arbitration and ram read
  logic  fetch_valid;
  op_t   fetch;
  logic  s2_valid;
  work_t s2;
  logic  s3_valid;
  op_e   s3_op;
  logic [8:0] s3_tag;
  slot_t s3_data;
  logic  s3_completes;
  logic  s3_reissue;
  logic  s3_failed;
  logic  s3_retries;
  logic  s3_stale;
  logic  s3_crc;
  logic  s3_timeout;
  logic  wb_valid;
  logic [8:0] wb_tag;
  slot_t wb_data;
  slot_t wb2_data;

  op_t   next_op;

  // Events win every other cycle against consumption and allocation, so that
  // a burst of allocations can never hold pieces back long enough for their
  // reads to time out. Allocations also stop at half a request queue, which
  // leaves room for the reissues of the events behind them.
  logic  other_turn;
  logic  events_waiting;

  assign events_waiting = event_valid && request_room;

  always_comb begin
    take_timeout = !rst_core && !sweep_active && timeout_pending && request_room;
    take_consume = !rst_core && !sweep_active && !take_timeout && consume_any &&
                   (other_turn || !events_waiting);
    take_alloc   = !rst_core && !sweep_active && !take_timeout && !take_consume && alloc_valid &&
                   (alloc_room || alloc_void) && (other_turn || !events_waiting);
    take_event   = !rst_core && !sweep_active && !take_timeout && !take_consume && !take_alloc &&
                   events_waiting;

    timeout_take = take_timeout;
    alloc_ready  = take_alloc;
    event_ready  = take_event;

    next_op = '0;
    if (take_timeout) begin
      next_op.op  = OP_TIMEOUT;
      next_op.tag = timeout_tag;
      next_op.gen = timeout_gen;
    end else if (take_consume) begin
      next_op.op  = OP_CONSUME;
      next_op.tag = consume_tag;
    end else if (take_alloc) begin
      next_op.op         = OP_ISSUE;
      next_op.tag        = alloc_tag;
      next_op.lap        = alloc_lap;
      next_op.entry      = alloc_entry;
      next_op.words      = alloc_words;
      next_op.void_chunk = alloc_void;
    end else begin
      next_op.op       = OP_EVENT;
      next_op.tag      = event_data.tag;
      next_op.gen      = event_data.gen;
      next_op.piece    = event_data.kind == EV_PIECE;
      next_op.epoch_ok = event_data.epoch == epoch;
      next_op.crc_ok   = event_data.crc_ok;
      next_op.offset   = event_data.offset;
      next_op.count    = event_data.count;
    end
  end

  // header errors carry no usable tag and leave at the door
  logic event_header;

  assign event_header = event_data.kind == EV_HEADER;
  assign table_raddr  = next_op.tag;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch_valid <= 1'b0;
      consume_ptr <= '0;
      other_turn  <= 1'b0;
    end else begin
      other_turn  <= take_event;
      fetch_valid <= take_timeout || take_consume || take_alloc || (take_event && !event_header);
      if (take_consume)
        consume_ptr[consume_port] <= consume_ptr[consume_port] + 7'd1;
    end
    fetch <= next_op;
  end

  // read stage: word mask and the slot matches for the bypass
  // Each match is taken against the stage that the slot meets in stage 2, so
  // the bypass select in stage 2 comes straight from flip-flops.
  logic [39:0] fetch_mask;
  logic        hit_s3;
  logic        hit_wb;
  logic        hit_wb2;

  assign fetch_mask = fetch.op == OP_ISSUE ? above(fetch.words)
                                           : above(fetch.offset) & ~above(6'(fetch.offset + fetch.count));

  always_ff @(posedge clk_core) begin
    if (rst_core)
      s2_valid <= 1'b0;
    else
      s2_valid <= fetch_valid;
    s2      <= '{op: fetch.op, tag: fetch.tag, gen: fetch.gen, piece: fetch.piece, epoch_ok: fetch.epoch_ok,
                 crc_ok: fetch.crc_ok, mask: fetch_mask, lap: fetch.lap, entry: fetch.entry,
                 words: fetch.words, void_chunk: fetch.void_chunk};
    hit_s3  <= s2_valid && s2.tag == fetch.tag;
    hit_wb  <= s3_valid && s3_tag == fetch.tag;
    hit_wb2 <= wb_valid && wb_tag == fetch.tag;
  end

  // stage 2: newest copy of the slot, then the new state
  slot_t       current;
  slot_t       result;
  logic        completes;
  logic        reissue;
  logic        failed;
  logic        stale;
  logic        crc_error;
  logic        bad_trailer;
  logic        timed_out;
  logic [39:0] marked;
  logic        acts;

  // the entry compares are left to stage 2, where the slot's command is known
  logic [4:0] s2_abort_entry;
  logic [4:0] s2_ended_entry;
  logic       s2_abort_active;
  logic       s2_ended_active;

  always_ff @(posedge clk_core) begin
    s2_abort_active <= abort_active[fetch.tag[8:6]];
    s2_abort_entry  <= abort_entry[fetch.tag[8:6]];
    s2_ended_active <= ended_valid[fetch.tag[8:6]];
    s2_ended_entry  <= ended_entry[fetch.tag[8:6]];
  end

  always_comb begin
    if (hit_s3)
      current = s3_data;
    else if (hit_wb)
      current = wb_data;
    else if (hit_wb2)
      current = wb2_data;
    else
      current = table_rdata_q;

    result    = current;
    completes   = 1'b0;
    reissue     = 1'b0;
    failed      = 1'b0;
    stale       = 1'b0;
    crc_error   = 1'b0;
    bad_trailer = 1'b0;
    timed_out   = 1'b0;
    marked      = current.marks | s2.mask;
    acts        = 1'b0;

    case (s2.op)
      // A piece that the receiver wrote is stale only for its epoch or an
      // overlap, so late pieces of a reissued, voided or consumed chunk are
      // ignored without a count. Every bad trailer is a link CRC error.
      OP_EVENT: begin
        acts      = s2.piece && s2.epoch_ok && current.state == S_OPEN && s2.gen == current.gen;
        crc_error = s2.piece && !s2.crc_ok;
        if (!s2.piece || (!s2.epoch_ok && s2.crc_ok))
          stale = 1'b1;
        else if (acts && s2.crc_ok && (current.marks & s2.mask) != '0)
          stale = 1'b1;
        else if (acts && s2.crc_ok) begin
          result.marks = marked;
          if (&marked) begin
            result.state = S_DONE;
            completes    = 1'b1;
          end
        end else if (acts)
          bad_trailer = 1'b1;
      end
      OP_TIMEOUT:
        timed_out = current.state == S_OPEN && s2.gen == current.gen;
      OP_CONSUME:
        result.state = S_FREE;
      default: begin
        result.state = s2.void_chunk ? S_VOID : S_OPEN;
        result.gen   = sent_rdata_q + 3'(!s2.void_chunk);
        result.tries = 2'd1;
        result.lap   = s2.lap;
        result.entry = s2.entry;
        result.words = s2.words;
        result.marks = s2.mask;
        completes    = s2.void_chunk;
      end
    endcase

    // a failed issue is issued again, up to three issues, unless its command has ended
    if (bad_trailer || timed_out) begin
      if (current.tries != 2'd3 &&
          !(s2_abort_active && current.entry == s2_abort_entry) &&
          !(s2_ended_active && current.entry == s2_ended_entry)) begin
        reissue      = 1'b1;
        result.gen   = sent_rdata_q + 3'd1;
        result.tries = current.tries + 2'd1;
        result.marks = above(current.words);
      end else begin
        failed       = 1'b1;
        completes    = 1'b1;
        result.state = S_VOID;
      end
    end
  end

  // stage 3: write, write-behind copies, flags and requests
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s3_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      wb_valid <= s3_valid;
    end
    s3_op        <= s2.op;
    s3_tag       <= s2.tag;
    s3_data      <= result;
    s3_completes <= completes;
    s3_reissue   <= reissue || (s2.op == OP_ISSUE && !s2.void_chunk);
    s3_failed    <= failed;
    s3_retries   <= failed && !(s2_abort_active && current.entry == s2_abort_entry) &&
                    !(s2_ended_active && current.entry == s2_ended_entry);
    s3_stale     <= stale;
    s3_crc       <= crc_error;
    s3_timeout   <= timed_out;
    wb_tag       <= s3_tag;
    wb_data      <= s3_data;
    wb2_data     <= wb_data;
  end

  assign table_we    = s3_valid || clear_active;
  assign table_waddr = clear_active ? clear_index : s3_tag;
  assign table_wdata = clear_active ? '0 : s3_data;

  assign pushes_in_flight = 2'(fetch_valid && fetch.op != OP_CONSUME) + 2'(s2_valid && s2.op != OP_CONSUME) +
                            2'(s3_valid && s3_op != OP_CONSUME);

  // ready and lap flags, one small ram per port
  // Each entry holds the lap of the chunk that last completed or was consumed in
  // the slot, so the head reads ready when the lap matches its own and no clear
  // is needed. The rams are swept after a core reset, and the sweep repeats
  // until the power-on clear has ended, which keeps the pipeline idle.

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63 && !clear_active)
        sweep_active <= 1'b0;
    end
  end

  logic       flag_we;
  logic [5:0] flag_waddr;
  logic [1:0] flag_wdata;

  assign flag_we    = s3_valid && (s3_completes || s3_op == OP_CONSUME);
  assign flag_waddr = sweep_active ? sweep_index : s3_tag[5:0];
  assign flag_wdata = sweep_active ? 2'b01 : {s3_failed, s3_data.lap};

  // The head's flags are registered, so they trail a pop by a cycle. The
  // engine reloads the head record after every pop, which takes longer.
  logic [7:0][1:0] flag_head;

  for (genvar p = 0; p < 8; p++) begin : flags
    logic [1:0] flag_ram [0:63];

    always_ff @(posedge clk_core)
      if (sweep_active || (flag_we && s3_tag[8:6] == 3'(p)))
        flag_ram[flag_waddr] <= flag_wdata;

    assign flag_head[p] = flag_ram[head_ptr[p][5:0]];
  end

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++) begin
      head_ready[p]  <= !sweep_active && flag_head[p][0] == head_ptr[p][6];
      head_failed[p] <= flag_head[p][1];
    end

  // free pointers advance with the consumption writes
  always_ff @(posedge clk_core) begin
    if (rst_core)
      freed_ptr <= '0;
    else if (s3_valid && s3_op == OP_CONSUME)
      freed_ptr[s3_tag[8:6]] <= freed_ptr[s3_tag[8:6]] + 7'd1;
  end

  // requests
  assign request_push  = s3_valid && s3_reissue;
  assign request_wdata = {s3_tag, s3_data.gen, epoch, s3_op != OP_ISSUE, s3_data.lap};
  assign request_pop   = request_valid && request_ready;
  assign request_valid = request_level != 5'd0;
  assign {request_tag, request_gen, request_epoch, request_retry, request_lap} = request_ram[request_head];

  always_ff @(posedge clk_core)
    if (request_push)
      request_ram[request_tail] <= request_wdata;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_level <= '0;
    end else begin
      if (request_push)
        request_tail <= request_tail + 4'd1;
      if (request_pop)
        request_head <= request_head + 4'd1;
      request_level <= request_level + {4'd0, request_push} - {4'd0, request_pop};
    end
  end

  // results and statistics
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      result_valid   <= 1'b0;
      stale_piece    <= '0;
      link_crc_error <= '0;
      tag_timeout    <= '0;
    end else begin
      result_valid   <= s3_valid && s3_retries;
      stale_piece    <= '0;
      link_crc_error <= '0;
      tag_timeout    <= '0;
      if (s3_valid) begin
        stale_piece[s3_tag[8:6]]    <= s3_stale;
        link_crc_error[s3_tag[8:6]] <= s3_crc;
        tag_timeout[s3_tag[8:6]]    <= s3_timeout;
      end
    end
    result_port  <= s3_tag[8:6];
    result_entry <= s3_data.entry;
  end

endmodule
