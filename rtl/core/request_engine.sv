module request_engine
  import rrs_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          rst_core_por,

  input  logic [7:0]        cmd_valid,
  input  logic [7:0][35:0]  cmd_word,
  output logic [7:0]        cmd_take,

  output logic          issue_valid,
  output issue_t        issue,
  input  logic          issue_ready,

  input  logic          event_valid,
  input  piece_event_t  event_data,
  output logic          event_ready,

  input  logic          link_up,

  output logic [7:0]    head_valid,
  output chunk_head_t   head [8],
  input  logic [7:0]    head_pop,
  output logic [7:0]    desc_valid,
  output cmd_desc_t     desc [8],
  input  logic [7:0]    desc_pop,
  /* verilator lint_off SYMRSVDWORD */
  input  logic [7:0]    abort,
  /* verilator lint_on SYMRSVDWORD */

  input  logic [15:0]   tag_timeout_us,
  output logic [7:0]    retry,
  output logic [7:0]    stale_piece,
  output logic [7:0]    link_crc_error,
  output logic [7:0]    tag_timeout,

  output logic [1:0]    epoch
);

  localparam logic [1:0] VOID_GOOD      = 2'd0;
  localparam logic [1:0] VOID_RETRIES   = 2'd1;
  localparam logic [1:0] VOID_PATH_DOWN = 2'd2;

  function automatic status_e void_status(input logic [1:0] code);
    case (code)
      VOID_RETRIES:   return ST_RETRIES;
      VOID_PATH_DOWN: return ST_PATH_DOWN;
      default:        return ST_GOOD;
    endcase
  endfunction

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] index = '0;
    for (int i = 7; i >= 0; i--)
      if (bits[i])
        index = 3'(i);
    return index;
  endfunction

  // the first request after the last grant, without a rotate; the result is
  // a don't care when nothing is requested
  function automatic logic [2:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] upper = request & (8'hFE << last);
    return upper != '0 ? lowest_set(upper) : lowest_set(request);
  endfunction

  // epoch and link loss
  // The epoch lives in the power-on domain so that a core reset can advance it.
  // The monitor drops link_up while the core is in reset, which is not a link
  // loss, so a core reset advances the epoch once, at its release.
  logic core_reset_seen;
  logic link_up_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core_por) begin
      epoch           <= '0;
      core_reset_seen <= 1'b0;
      link_up_seen    <= 1'b0;
    end else begin
      core_reset_seen <= rst_core;
      link_up_seen    <= link_up;
      if ((core_reset_seen && !rst_core) || (link_up_seen && !link_up && !rst_core && !core_reset_seen))
        epoch <= epoch + 2'd1;
    end
  end

  logic link_was_up;
  logic link_fall;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      link_was_up <= 1'b0;
    else
      link_was_up <= link_up;
  end

  assign link_fall = link_was_up && !link_up;

  // command queue
  // Descriptors of every port share one RAM of 36-bit words, five words per
  // entry and 32 entries per port.
  // The write is registered, and the read data is registered once more in
  // the fabric, to keep the port select and the block RAM's clock-to-output
  // off the logic around it.
  (* no_rw_check *)
  logic [35:0]  desc_ram [0:8*32*DESC_WORDS-1];
  logic         desc_we;
  logic [10:0]  desc_waddr;
  logic [35:0]  desc_wdata;
  logic         desc_re;
  logic [10:0]  desc_raddr;
  logic [35:0]  desc_rdata;
  logic [35:0]  desc_rdata_q;

  always_ff @(posedge clk_core) begin
    if (desc_we)
      desc_ram[desc_waddr] <= desc_wdata;
    if (desc_re)
      desc_rdata <= desc_ram[desc_raddr];
    desc_rdata_q <= desc_rdata;
  end

  function automatic logic [10:0] desc_address(input logic [2:0] port, input logic [4:0] entry,
                                               input logic [2:0] word);
    return {1'b0, port, entry, 2'b00} + {3'b000, port, entry} + {8'd0, word};
  endfunction

  logic [7:0][5:0] queue_write;
  logic [7:0][5:0] queue_chunk;
  logic [7:0][5:0] queue_oldest;
  logic [7:0]      queue_room;

  // intake
  // The valids are registered here and the take leaves a register, so the
  // handshake adds no logic to the nets between the parsers and the engine.
  // After a take the parser puts words 1 to 4 on cmd_word in the following
  // cycles, and the word under intake_word is written a cycle later.
  logic       intake_busy;
  logic [2:0] intake_port;
  logic [2:0] intake_word;
  logic [7:0] intake_request;
  logic [2:0] intake_pick;
  logic       intake_done;
  logic [7:0] cmd_waiting;

  // A taken port's valid is seen low here two cycles after the take, which
  // is well inside the intake.
  always_ff @(posedge clk_core)
    cmd_waiting <= rst_core ? '0 : cmd_valid;

  // Room is registered, and a port that has just been taken waits a cycle
  // for its write pointer to move on.
  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      queue_room[p] <= !rst_core && queue_write[p] != {~queue_oldest[p][5], queue_oldest[p][4:0]} &&
                       !(intake_done && intake_port == 3'(p));

  always_comb begin
    for (int p = 0; p < 8; p++)
      intake_request[p] = cmd_waiting[p] && queue_room[p];
    intake_pick = round_robin(intake_request, intake_port);
    intake_done = intake_busy && intake_word == 3'(DESC_WORDS - 1);
  end

  always_ff @(posedge clk_core) begin
    cmd_take <= '0;
    if (!rst_core && !intake_busy && intake_request != '0)
      cmd_take[intake_pick] <= 1'b1;
  end

  // The last word is written a cycle after the write pointer moves, which
  // is before any reader can have been granted the entry.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      desc_we <= 1'b0;
    else
      desc_we <= intake_busy;
    desc_waddr <= desc_address(intake_port, queue_write[intake_port][4:0], intake_word);
    desc_wdata <= cmd_word[intake_port];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      intake_busy <= 1'b0;
      intake_port <= '0;
      intake_word <= '0;
    end else if (!intake_busy) begin
      intake_word <= '0;
      if (intake_request != '0) begin
        intake_busy <= 1'b1;
        intake_port <= intake_pick;
      end
    end else begin
      intake_word <= intake_word + 3'd1;
      if (intake_done)
        intake_busy <= 1'b0;
    end
  end

  // commands taken while the link is down end with PATH_DOWN before any read
  logic [7:0]      doom_active;
  logic [7:0][5:0] doom_end;

  // queue reads
  // One read port serves the issue builder, the chunkers and the descriptor
  // loaders. A job reads consecutive words and the data is routed by a tag
  // that follows the RAM latency.
  typedef enum logic [1:0] {JOB_ISSUE, JOB_CHUNK, JOB_DESC} job_e;

  logic       job_active;
  job_e       job_kind;
  logic [2:0] job_port;
  logic [4:0] job_entry;
  logic [2:0] job_word;
  logic [2:0] job_end;
  logic       fetch_valid;
  job_e       fetch_kind;
  logic [2:0] fetch_port;
  logic [2:0] fetch_word;
  logic       data_valid;
  job_e       data_kind;
  logic [2:0] data_port;
  logic [2:0] data_word;

  logic       builder_wants;
  logic [2:0] builder_port;
  logic [4:0] builder_entry;
  logic [7:0] chunk_wants;
  logic [7:0] desc_wants;
  logic [2:0] chunk_last;
  logic [2:0] desc_last;
  logic [2:0] chunk_pick;
  logic [2:0] desc_pick;
  logic       job_start;

  assign chunk_pick = round_robin(chunk_wants, chunk_last);
  assign desc_pick  = round_robin(desc_wants, desc_last);
  assign job_start  = !job_active && (builder_wants || chunk_wants != '0 || desc_wants != '0);
  assign desc_re    = job_active;
  assign desc_raddr = desc_address(job_port, job_entry, job_word);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      job_active  <= 1'b0;
      chunk_last  <= '0;
      desc_last   <= '0;
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      fetch_valid <= job_active;
      data_valid  <= fetch_valid;
      if (job_start) begin
        job_active <= 1'b1;
        if (builder_wants) begin
          job_kind  <= JOB_ISSUE;
          job_port  <= builder_port;
          job_entry <= builder_entry;
          job_word  <= 3'd0;
          job_end   <= 3'd1;
        end else if (chunk_wants != '0) begin
          job_kind   <= JOB_CHUNK;
          job_port   <= chunk_pick;
          job_entry  <= queue_chunk[chunk_pick][4:0];
          job_word   <= 3'd1;
          job_end    <= 3'd1;
          chunk_last <= chunk_pick;
        end else begin
          job_kind  <= JOB_DESC;
          job_port  <= desc_pick;
          job_entry <= queue_oldest[desc_pick][4:0];
          job_word  <= 3'd0;
          job_end   <= 3'(DESC_WORDS - 1);
          desc_last <= desc_pick;
        end
      end else if (job_active) begin
        job_word <= job_word + 3'd1;
        if (job_word == job_end)
          job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_kind <= job_kind;
    fetch_port <= job_port;
    fetch_word <= job_word;
    data_kind  <= fetch_kind;
    data_port  <= fetch_port;
    data_word  <= fetch_word;
  end

  // job bookkeeping: a requester stays quiet from its grant to its data
  logic [7:0] desc_reading;
  logic       chunk_granted;
  logic       desc_granted;

  assign chunk_granted = job_start && !builder_wants && chunk_wants != '0;
  assign desc_granted  = job_start && !builder_wants && chunk_wants == '0;

  // descriptor outputs
  logic [7:0][179:0] desc_words;

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      for (int w = 0; w < DESC_WORDS; w++)
        if (data_valid && data_kind == JOB_DESC && data_port == 3'(p) && data_word == 3'(w))
          desc_words[p][36*w +: 36] <= desc_rdata_q;

  always_comb
    for (int p = 0; p < 8; p++)
      desc[p] = unpack_desc(desc_words[p]);

  // The requests of the readers are registered. A granted request is dropped
  // at once, because the flag that stops it is set a cycle later.
  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      desc_wants[p] <= !rst_core && !desc_valid[p] && !desc_reading[p] &&
                       queue_oldest[p] != queue_write[p] && !(desc_granted && desc_pick == 3'(p));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      desc_valid   <= '0;
      desc_reading <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (desc_granted && desc_pick == 3'(p))
          desc_reading[p] <= 1'b1;
        else if (data_valid && data_kind == JOB_DESC && data_port == 3'(p) && data_word == 3'(DESC_WORDS - 1))
          desc_reading[p] <= 1'b0;

        if (data_valid && data_kind == JOB_DESC && data_port == 3'(p) && data_word == 3'(DESC_WORDS - 1))
          desc_valid[p] <= 1'b1;
        else if (desc_pop[p])
          desc_valid[p] <= 1'b0;
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_write  <= '0;
      queue_oldest <= '0;
      doom_active  <= '0;
      doom_end     <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (intake_done && intake_port == 3'(p))
          queue_write[p] <= queue_write[p] + 6'd1;
        if (desc_pop[p])
          queue_oldest[p] <= queue_oldest[p] + 6'd1;

        // a command whose intake is under way counts as taken
        if (!link_up) begin
          doom_active[p] <= 1'b1;
          doom_end[p]    <= queue_write[p] + 6'(intake_busy && intake_port == 3'(p));
        end else if (queue_chunk[p] == doom_end[p])
          doom_active[p] <= 1'b0;
      end
    end
  end

  // chunkers
  // Each port keeps its current command in a few flops and its position in
  // the host stream in a small shared table, which the allocator reads for
  // the port it serves.
  typedef enum logic [1:0] {CHUNK_IDLE, CHUNK_LOAD, CHUNK_RUN} chunk_state_e;

  chunk_state_e [7:0]      chunk_state;
  logic [7:0][4:0]         chunk_entry;
  logic [7:0]              chunk_first;
  logic [7:0]              chunk_void;
  logic [7:0][1:0]         chunk_void_code;

  logic [25:0] left_ram [0:7];
  logic [19:0] index_ram [0:7];

  // slot pointers with a wrap bit, and the ranges voided by link loss
  logic [7:0][6:0] head_ptr;
  logic [7:0][6:0] alloc_ptr;
  logic [7:0]      loss_active;
  logic [7:0][6:0] loss_end;
  logic [7:0]      abort_active;
  logic [7:0][4:0] abort_entry;
  logic [7:0]      ended_valid;
  logic [7:0][4:0] ended_entry;
  logic [7:0][6:0] freed_ptr;
  logic [7:0][6:0] live_start;

  // stream length in words
  function automatic logic [25:0] stream_words(input logic [15:0] blocks, input logic block_4k,
                                               input logic verify);
    logic [25:0] words;
    words = block_4k ? {1'b0, blocks, 9'd0} : {4'd0, blocks, 6'd0};
    if (verify)
      words = words + {10'd0, blocks};
    return words;
  endfunction

  // the stream length is worked out a cycle after the queue word arrives
  logic [25:0] loaded_words;
  logic        chunk_loaded;
  logic [2:0]  chunk_loaded_port;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      chunk_loaded <= 1'b0;
    else
      chunk_loaded <= data_valid && data_kind == JOB_CHUNK;
    chunk_loaded_port <= data_port;
    loaded_words      <= stream_words(desc_rdata_q[63-36:48-36], desc_rdata_q[66-36],
                                      desc_rdata_q[65-36:64-36] != 2'(PI_INSERT));
  end

  // allocator
  logic [2:0]  alloc_port;
  logic [2:0]  alloc_last;
  logic [7:0]  alloc_wants;
  logic [2:0]  alloc_pick;
  logic [25:0] alloc_left;
  logic [19:0] alloc_index;
  logic [5:0]  alloc_words;
  logic        alloc_final;
  logic        alloc_fire;
  logic        slot_alloc_ready;
  logic [7:0]  slot_free;

  // The requests are registered, and the port just served sits out a cycle
  // while its pointers move on.
  always_comb
    for (int p = 0; p < 8; p++)
      slot_free[p] = (alloc_ptr[p] - freed_ptr[p]) != 7'd64;

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      alloc_wants[p] <= !rst_core && chunk_state[p] == CHUNK_RUN && slot_free[p] && (link_up || chunk_void[p]) &&
                        !(alloc_fire && alloc_port == 3'(p));

  assign alloc_pick  = round_robin(alloc_wants, alloc_last);
  assign alloc_left  = left_ram[alloc_port];
  assign alloc_index = index_ram[alloc_port];

  // An allocation takes three cycles: the port is picked, its next chunk is
  // worked out into registers, and the slot pipeline is offered the chunk. The
  // offer is withdrawn if the link falls before a data chunk is taken.
  typedef enum logic [1:0] {ALLOC_IDLE, ALLOC_PREP, ALLOC_OFFER} alloc_e;

  alloc_e      alloc_state;
  logic        alloc_request;
  logic        offer_void;
  logic [1:0]  offer_code;
  logic [4:0]  offer_entry;
  logic [19:0] offer_index;
  logic [5:0]  offer_words;
  logic        offer_first;
  logic        offer_final;
  logic [25:0] offer_left;
  logic [8:0]  offer_tag;
  logic        offer_lap;
  logic        chunk_load_busy;

  assign alloc_words = chunk_void[alloc_port] ? 6'd0 :
                       alloc_left <= 26'(CHUNK_WORDS) ? alloc_left[5:0] : 6'(CHUNK_WORDS);
  assign alloc_final = chunk_void[alloc_port] || alloc_left <= 26'(CHUNK_WORDS);

  // the stream table has one write port, which a chunker load takes first
  assign chunk_load_busy = (job_active && job_kind == JOB_CHUNK) || (fetch_valid && fetch_kind == JOB_CHUNK) ||
                           (data_valid && data_kind == JOB_CHUNK) || chunk_loaded;
  assign alloc_request   = alloc_state == ALLOC_OFFER && (link_up || offer_void) && !chunk_load_busy;
  assign alloc_fire      = alloc_request && slot_alloc_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      alloc_state <= ALLOC_IDLE;
      alloc_last  <= '0;
      alloc_port  <= '0;
    end else begin
      case (alloc_state)
        ALLOC_IDLE:
          if (alloc_wants != '0) begin
            alloc_state <= ALLOC_PREP;
            alloc_port  <= alloc_pick;
            alloc_last  <= alloc_pick;
          end
        ALLOC_PREP:
          alloc_state <= ALLOC_OFFER;
        default:
          if (alloc_fire || !(link_up || offer_void))
            alloc_state <= ALLOC_IDLE;
      endcase
    end
  end

  // The rest is taken as if the chunk were full. It is wrong only after the
  // last chunk, and the next command reloads the stream table before use.
  always_ff @(posedge clk_core) begin
    if (alloc_state == ALLOC_PREP) begin
      offer_void  <= chunk_void[alloc_port];
      offer_code  <= chunk_void_code[alloc_port];
      offer_entry <= chunk_entry[alloc_port];
      offer_index <= alloc_index;
      offer_words <= alloc_words;
      offer_first <= chunk_first[alloc_port];
      offer_final <= alloc_final;
      offer_left  <= alloc_left - 26'(CHUNK_WORDS);
      offer_tag   <= {alloc_port, alloc_ptr[alloc_port][5:0]};
      offer_lap   <= alloc_ptr[alloc_port][6];
    end
  end

  always_ff @(posedge clk_core) begin
    if (chunk_loaded) begin
      left_ram[chunk_loaded_port]  <= loaded_words;
      index_ram[chunk_loaded_port] <= '0;
    end else if (alloc_fire) begin
      left_ram[alloc_port]  <= offer_left;
      index_ram[alloc_port] <= offer_index + 20'd1;
    end
  end

  // chunk records, one per slot
  typedef struct packed {
    logic        void_chunk;
    logic [1:0]  void_code;
    logic [4:0]  entry;
    logic [19:0] index;
    logic [5:0]  words;
    logic        first;
    logic        last;
  } record_t;

  (* no_rw_check *)
  record_t     record_ram [0:511];
  logic [8:0]  record_raddr;
  record_t     record_rdata;
  record_t     record_wdata;
  logic [8:0]  record_waddr;

  assign record_waddr = offer_tag;
  assign record_wdata = '{void_chunk: offer_void, void_code: offer_code, entry: offer_entry,
                          index: offer_index, words: offer_words, first: offer_first, last: offer_final};

  // The read data is registered once more in the fabric before any use, to
  // keep the block RAM's clock-to-output off the head and issue logic.
  record_t     record_out;

  always_ff @(posedge clk_core) begin
    if (alloc_fire)
      record_ram[record_waddr] <= record_wdata;
    record_out   <= record_ram[record_raddr];
    record_rdata <= record_out;
  end

  // chunker state
  logic [7:0]       result_fail_hit;
  logic             result_valid;
  logic [2:0]       result_port;
  logic [4:0]       result_entry;

  always_comb
    for (int p = 0; p < 8; p++)
      result_fail_hit[p] = result_valid && result_port == 3'(p) &&
                           chunk_state[p] == CHUNK_RUN && result_entry == chunk_entry[p];

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      chunk_wants[p] <= !rst_core && chunk_state[p] == CHUNK_IDLE && queue_chunk[p] != queue_write[p] &&
                        !(chunk_granted && chunk_pick == 3'(p));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      chunk_state   <= {8{CHUNK_IDLE}};
      queue_chunk   <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        case (chunk_state[p])
          CHUNK_IDLE:
            if (chunk_granted && chunk_pick == 3'(p)) begin
              chunk_state[p] <= CHUNK_LOAD;
              chunk_entry[p] <= queue_chunk[p][4:0];
              chunk_first[p] <= 1'b1;
              chunk_void[p]  <= 1'b0;
              chunk_void_code[p] <= VOID_PATH_DOWN;
              if (!link_up || (doom_active[p] && queue_chunk[p] != doom_end[p]))
                chunk_void[p] <= 1'b1;
              if (abort_active[p] && abort_entry[p] == queue_chunk[p][4:0]) begin
                chunk_void[p] <= 1'b1;
                chunk_void_code[p] <= VOID_GOOD;
              end
              queue_chunk[p] <= queue_chunk[p] + 6'd1;
            end
          CHUNK_LOAD:
            if (chunk_loaded && chunk_loaded_port == 3'(p))
              chunk_state[p] <= CHUNK_RUN;
          default:
            if (alloc_fire && alloc_port == 3'(p)) begin
              chunk_first[p] <= 1'b0;
              if (offer_final)
                chunk_state[p] <= CHUNK_IDLE;
            end
        endcase

        // the command being chunked stops at its first failure
        if (chunk_state[p] != CHUNK_IDLE && !chunk_void[p] &&
            !(alloc_fire && alloc_port == 3'(p) && offer_final)) begin
          if (link_fall) begin
            chunk_void[p] <= 1'b1;
            chunk_void_code[p] <= VOID_PATH_DOWN;
          end else if (result_fail_hit[p]) begin
            chunk_void[p] <= 1'b1;
            chunk_void_code[p] <= VOID_RETRIES;
          end else if (abort[p] && !desc_pop[p] && chunk_entry[p] == queue_oldest[p][4:0]) begin
            chunk_void[p] <= 1'b1;
            chunk_void_code[p] <= VOID_GOOD;
          end
        end
      end
    end
  end

  // slot allocation, link loss ranges and aborts
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      alloc_ptr    <= '0;
      loss_active  <= '0;
      loss_end     <= '0;
      abort_active <= '0;
      abort_entry  <= '0;
      ended_valid  <= '0;
      ended_entry  <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (alloc_fire && alloc_port == 3'(p))
          alloc_ptr[p] <= alloc_ptr[p] + 7'd1;

        if (link_fall) begin
          loss_active[p] <= 1'b1;
          loss_end[p]    <= alloc_ptr[p] + 7'(alloc_fire && alloc_port == 3'(p));
        end else if (head_ptr[p] == loss_end[p])
          loss_active[p] <= 1'b0;

        // the first command of a port to end with RETRIES stops its other reads
        if (result_valid && result_port == 3'(p) && !ended_valid[p]) begin
          ended_valid[p] <= 1'b1;
          ended_entry[p] <= result_entry;
        end else if (desc_pop[p] && queue_oldest[p][4:0] == ended_entry[p])
          ended_valid[p] <= 1'b0;

        // an abort in the cycle of the last pop belongs to the command that ends
        if (abort[p] && !desc_pop[p]) begin
          abort_active[p] <= 1'b1;
          abort_entry[p]  <= queue_oldest[p][4:0];
        end else if (desc_pop[p])
          abort_active[p] <= 1'b0;
      end
    end
  end

  // issue builder
  // Takes a slot whose state the pipeline has just advanced, reads its record
  // and the command's first two queue words, and offers the read request.
  logic        request_valid;
  logic [8:0]  request_tag;
  logic [2:0]  request_gen;
  logic [1:0]  request_epoch;
  logic        request_retry;
  logic        request_lap;
  logic        request_ready;
  logic        arm_ready;

  typedef enum logic [2:0] {BUILD_IDLE, BUILD_RECORD, BUILD_READ, BUILD_WAIT, BUILD_QUEUE, BUILD_DATA,
                           BUILD_OFFER} build_e;

  build_e      build_state;
  logic [8:0]  build_tag;
  logic [2:0]  build_gen;
  logic [1:0]  build_epoch;
  logic        build_retry;
  logic        build_lap;
  logic [4:0]  build_entry;
  logic        record_for_build;
  logic [7:0]  head_record_wants;
  logic [2:0]  head_record_last;
  logic [2:0]  head_record_pick;
  logic        head_record_take;
  logic        head_record_pending;
  logic [8:0]  head_record_addr;
  logic        head_record_fire;
  logic        head_record_read;
  logic        head_record_back;
  logic [2:0]  head_record_read_port;
  logic [2:0]  head_record_port;

  assign request_ready = build_state == BUILD_IDLE;
  // A request whose slot was consumed or lost, or whose command was aborted,
  // while it waited is dropped, so no read leaves for a chunk that is gone.
  // The lap bit of the chunk tells a slot that has been allocated again.
  logic       build_wanted;
  logic [2:0] build_port;
  logic [6:0] build_start;
  logic [6:0] build_end;
  logic       build_popped;
  logic       build_popped_before;

  // The check takes two registered steps, first the port's pointers and then
  // the window. Pops are caught by the slot compare of the last two cycles,
  // and a link loss by link_up, so that a request cannot leave once its chunk
  // has been consumed or lost. A request can still leave in the two cycles
  // after an abort of its command, and its pieces are then dropped as stale.
  logic build_live;

  assign build_port   = build_tag[8:6];
  assign build_popped = head_pop[build_port] && head_ptr[build_port][5:0] == build_tag[5:0];

  always_ff @(posedge clk_core) begin
    build_start         <= live_start[build_port];
    build_end           <= alloc_ptr[build_port];
    build_popped_before <= build_popped;
    build_live          <= {1'b0, 6'(build_tag[5:0] - build_start[5:0])} < 7'(build_end - build_start) &&
                           build_lap == (build_start[6] ^ (build_tag[5:0] < build_start[5:0])) &&
                           !build_popped && !build_popped_before && link_up && build_epoch == epoch &&
                           !(abort_active[build_port] && abort_entry[build_port] == build_entry);
  end

  assign build_wanted = build_live && link_up;
  assign issue_valid  = build_state == BUILD_OFFER && build_wanted && arm_ready;
  assign builder_wants = build_state == BUILD_QUEUE;
  assign builder_port  = build_tag[8:6];
  assign builder_entry = build_entry;
  assign record_for_build = build_state == BUILD_RECORD;

  // A head picks its record address a cycle ahead and reads when the builder
  // leaves the port free.
  always_comb begin
    head_record_pick = round_robin(head_record_wants, head_record_last);
    head_record_fire = head_record_pending && !record_for_build;
    head_record_take = head_record_wants != '0 && (!head_record_pending || head_record_fire);
    record_raddr     = record_for_build ? build_tag : head_record_addr;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      build_state <= BUILD_IDLE;
    else begin
      case (build_state)
        BUILD_IDLE:
          if (request_valid && request_epoch == epoch && link_up) begin
            build_state <= BUILD_RECORD;
            build_tag   <= request_tag;
            build_gen   <= request_gen;
            build_epoch <= request_epoch;
            build_retry <= request_retry;
            build_lap   <= request_lap;
          end
        BUILD_RECORD:
          build_state <= BUILD_READ;
        BUILD_READ:
          build_state <= BUILD_WAIT;
        BUILD_WAIT: begin
          build_state <= BUILD_QUEUE;
          build_entry <= record_rdata.entry;
        end
        BUILD_QUEUE:
          if (job_start)
            build_state <= BUILD_DATA;
        BUILD_DATA:
          if (data_valid && data_kind == JOB_ISSUE && data_word == 3'd1) begin
            build_state <= BUILD_OFFER;
          end
        default:
          if ((issue_valid && issue_ready) || !build_wanted)
            build_state <= BUILD_IDLE;
      endcase
    end
  end

  // a reissue counts when it leaves
  always_ff @(posedge clk_core) begin
    if (rst_core)
      retry <= '0;
    else begin
      retry <= '0;
      retry[build_port] <= issue_valid && issue_ready && build_retry;
    end
  end

  // the offset is the chunk index times 320 bytes
  always_ff @(posedge clk_core) begin
    if (build_state == BUILD_WAIT) begin
      issue.tag    <= build_tag;
      issue.gen    <= build_gen;
      issue.words  <= record_rdata.words;
      issue.offset <= {4'd0, record_rdata.index, 8'd0} + {6'd0, record_rdata.index, 6'd0};
    end
    if (data_valid && data_kind == JOB_ISSUE) begin
      if (data_word == 3'd0)
        issue.lba[35:0] <= desc_rdata_q;
      else begin
        issue.lba[47:36]  <= desc_rdata_q[11:0];
        issue.pi_present  <= desc_rdata_q[65-36:64-36] != 2'(PI_INSERT);
        issue.block_4k    <= desc_rdata_q[66-36];
        issue.volume      <= desc_rdata_q[71-36:67-36];
      end
    end
    if (build_state == BUILD_WAIT)
      issue.epoch <= build_epoch;
  end

  // heads
  // A head is loaded from its record once the slot is allocated. A data chunk
  // is valid when the slot pipeline's ready flag for the slot shows the lap of
  // the head pointer.
  logic [7:0]       head_loaded;
  logic [7:0]       head_reading;
  logic [7:0]       head_ready;
  logic [7:0]       head_failed;
  logic [7:0]       head_record_void;
  logic [7:0][1:0]  head_record_code;
  logic [7:0][5:0]  head_words;
  logic [7:0]       head_first;
  logic [7:0]       head_last;
  logic [7:0]       sticky_void;
  logic [7:0][1:0]  sticky_code;
  logic [7:0]       in_loss;
  logic [7:0]       head_void;
  logic [7:0][1:0]  head_code;
  logic [7:0]       head_show;
  logic [7:0][1:0]  shown_code;
  logic [7:0]       popped_void;
  logic [7:0][1:0]  popped_code;
  logic [7:0]       head_popping;
  logic [7:0]       alloc_firing;
  logic [7:0][6:0]  head_step;
  logic [7:0][6:0]  alloc_step;

  always_comb
    for (int p = 0; p < 8; p++) begin
      head_void[p] = sticky_void[p] || head_record_void[p] || in_loss[p] ||
                     (head_ready[p] && head_failed[p]);
      if (sticky_void[p])
        head_code[p] = sticky_code[p];
      else if (head_record_void[p])
        head_code[p] = head_record_code[p];
      else if (head_ready[p] && head_failed[p])
        head_code[p] = VOID_RETRIES;
      else
        head_code[p] = VOID_PATH_DOWN;
      head_show[p] = head_loaded[p] && (head_void[p] || head_ready[p]);
    end

  // head outputs
  // A pop arrives a cycle after the PI engine saw the head, so head_valid is
  // cleared by the pop itself and the void state is kept as it was shown. The
  // pop then acts on the head that the PI engine saw, even if the chunk turned
  // void in the cycle between.
  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++) begin
      head_valid[p]  <= !rst_core && head_show[p] && !head_pop[p];
      head[p]        <= '{slot: head_ptr[p][5:0], words: head_words[p], first: head_first[p],
                          last: head_last[p], void_chunk: head_void[p],
                          status: head_void[p] ? void_status(head_code[p]) : ST_GOOD};
      shown_code[p]  <= head_code[p];
      popped_void[p] <= head[p].void_chunk;
      popped_code[p] <= shown_code[p];
    end

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      head_record_wants[p] <= !rst_core && !head_loaded[p] && !head_reading[p] && head_ptr[p] != alloc_ptr[p] &&
                              !(head_record_take && head_record_pick == 3'(p));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      head_record_pending <= 1'b0;
      head_record_read    <= 1'b0;
      head_record_back    <= 1'b0;
    end else begin
      if (head_record_take)
        head_record_pending <= 1'b1;
      else if (head_record_fire)
        head_record_pending <= 1'b0;
      head_record_read <= head_record_fire;
      head_record_back <= head_record_read;
    end
    if (head_record_take)
      head_record_addr <= {head_record_pick, head_ptr[head_record_pick][5:0]};
    head_record_read_port <= head_record_addr[8:6];
    head_record_port      <= head_record_read_port;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      head_ptr         <= '0;
      head_loaded      <= '0;
      head_reading     <= '0;
      sticky_void      <= '0;
      head_record_last <= '0;
    end else begin
      if (head_record_take)
        head_record_last <= head_record_pick;

      for (int p = 0; p < 8; p++) begin
        // after the first void chunk the rest of the command is void too
        if (head_pop[p] && head_last[p])
          sticky_void[p] <= 1'b0;
        else if (abort[p] && !desc_pop[p] && !sticky_void[p]) begin
          sticky_void[p] <= 1'b1;
          sticky_code[p] <= VOID_GOOD;
        end else if (head_pop[p] && popped_void[p] && !sticky_void[p]) begin
          sticky_void[p] <= 1'b1;
          sticky_code[p] <= popped_code[p];
        end

        if (head_pop[p]) begin
          head_ptr[p]    <= head_ptr[p] + 7'd1;
          head_loaded[p] <= 1'b0;
        end else begin
          if (head_record_take && head_record_pick == 3'(p))
            head_reading[p] <= 1'b1;
          if (head_record_back && head_record_port == 3'(p)) begin
            head_reading[p]     <= 1'b0;
            head_loaded[p]      <= 1'b1;
            head_record_void[p] <= record_rdata.void_chunk;
            head_record_code[p] <= record_rdata.void_code;
            head_words[p]       <= record_rdata.words;
            head_first[p]       <= record_rdata.first;
            head_last[p]        <= record_rdata.last;
          end
        end
      end
    end
  end

  // loss range test
  // in_loss equals loss_active && head_ptr != loss_end at every cycle. It is
  // worked out for the next pointers into a register, to keep the pointer
  // compare off the head outputs and the pop that returns from the PI engine.
  // The compares use the pointers and their increments, and the late pop and
  // allocation only select among them.
  always_comb
    for (int p = 0; p < 8; p++) begin
      head_popping[p] = head_pop[p];
      alloc_firing[p] = alloc_fire && alloc_port == 3'(p);
      head_step[p]    = head_ptr[p] + 7'd1;
      alloc_step[p]   = alloc_ptr[p] + 7'd1;
    end

  always_ff @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      if (rst_core)
        in_loss[p] <= 1'b0;
      else if (link_fall)
        case ({head_popping[p], alloc_firing[p]})
          2'b10:   in_loss[p] <= head_step[p] != alloc_ptr[p];
          2'b01:   in_loss[p] <= head_ptr[p] != alloc_step[p];
          default: in_loss[p] <= head_ptr[p] != alloc_ptr[p];
        endcase
      else
        in_loss[p] <= in_loss[p] && !(head_popping[p] && head_step[p] == loss_end[p]);

  // slot pipeline

  always_comb
    for (int p = 0; p < 8; p++)
      live_start[p] = loss_active[p] ? loss_end[p] : head_ptr[p];

  request_slots slots (
    .clk_core,
    .rst_core,
    .rst_core_por,
    .epoch,
    .tag_timeout_us,
    .head_ptr,
    .live_start,
    .alloc_ptr,
    .abort_active,
    .abort_entry,
    .ended_valid,
    .ended_entry,
    .alloc_valid      (alloc_request),
    .alloc_tag        (offer_tag),
    .alloc_lap        (offer_lap),
    .alloc_entry      (offer_entry),
    .alloc_words      (offer_words),
    .alloc_void       (offer_void),
    .alloc_ready      (slot_alloc_ready),
    .freed_ptr,
    .event_valid,
    .event_data,
    .event_ready,
    .arm_valid        (issue_valid && issue_ready),
    .arm_tag          (issue.tag),
    .arm_gen          (issue.gen),
    .arm_ready,
    .request_valid,
    .request_tag,
    .request_gen,
    .request_epoch,
    .request_retry,
    .request_lap,
    .request_ready,
    .head_ready,
    .head_failed,
    .result_valid,
    .result_port,
    .result_entry,
    .stale_piece,
    .link_crc_error,
    .tag_timeout
  );

endmodule
