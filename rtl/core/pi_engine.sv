module pi_engine
  import rrs_pkg::*;
  import pi_pkg::*;
#(
  parameter logic ENGINE = 1'b0
) (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             rst_core_por,
  input  logic             link_up,

  input  logic [3:0]       head_valid,
  input  chunk_head_t      head [4],
  output logic [3:0]       head_pop,
  input  logic [3:0]       desc_valid,
  input  cmd_desc_t        desc [4],
  output logic [3:0]       desc_pop,
  /* verilator lint_off SYMRSVDWORD */
  output logic [3:0]       abort,
  /* verilator lint_on SYMRSVDWORD */

  output logic [3:0]       rd_en,
  output logic [11:0]      raddr,
  input  logic [71:0]      rd_data [4],

  input  logic [3:0][10:0] ring_free,

  output logic             out_valid,
  output pi_entry_t        out,
  input  logic             out_ready,

  output logic [3:0]       guard_error,
  output logic [3:0]       ref_tag_error,
  output logic [3:0]       app_tag_error,
  output logic [3:0]       ecc_corrected,
  output logic [3:0]       ecc_uncorrectable,

  input  logic             offset_write,
  input  logic [4:0]       offset_index,
  input  logic [31:0]      offset_data,

  output logic             report_valid,
  output logic [2:0]       report_port,
  output logic [1:0]       report_kind,
  output logic [15:0]      report_cid,
  output logic [4:0]       report_volume,
  output logic [15:0]      report_block,
  output logic [31:0]      report_expected,
  output logic [31:0]      report_received
);

  typedef enum logic [2:0] {
    SLOT_NONE, SLOT_READ, SLOT_INSERT, SLOT_START_A, SLOT_START_B, SLOT_END, SLOT_VOID
  } slot_kind_e;

  typedef struct packed {
    slot_kind_e kind;
    logic [1:0] port;
    logic       pi;
    logic       restore;
    logic       pi_resume;
    logic       chunk_last;
    logic       forced;
    status_e    status;
  } slot_t;

  localparam int FIFO_DEPTH   = 512;
  localparam int FIFO_RESERVE = 128;
  localparam int RING_RESERVE = 96;

  // port state shared by issue and retire
  logic [3:0]       busy;
  logic [3:0]       pop_due;
  logic [3:0]       ended;
  logic [3:0][9:0]  block_pos;
  logic [3:0][8:0]  queued;
  logic [3:0]       ring_ok;
  logic             fifo_room;

  // retire context
  logic [3:0][15:0] saved_crc;
  logic [3:0][15:0] saved_advanced;
  logic [3:0][31:0] ref_expected;
  logic [3:0][31:0] good_bytes;

  // offset of the command's volume, loaded with the command
  (* ram_style = "distributed" *)
  logic [31:0]      port_offset [4];

  // reference tag offsets
  // The write register is reset by the power-on reset alone, so a write that arrives
  // during a core soft reset still reaches this copy. The RAM has no reset, and the
  // register unit writes zero into every entry after a power-on reset.
  logic        offset_write_q;
  logic [4:0]  offset_index_q;
  logic [31:0] offset_data_q;
  logic [31:0] offset_ram [32];

  always_ff @(posedge clk_core) begin
    if (rst_core_por)
      offset_write_q <= 1'b0;
    else
      offset_write_q <= offset_write;
    offset_index_q <= offset_index;
    offset_data_q  <= offset_data;
  end

  always_ff @(posedge clk_core)
    if (offset_write_q)
      offset_ram[offset_index_q] <= offset_data_q;

  // chunk pops
  // The request engine still shows a head in the cycle of its registered pop, so the
  // head is masked in that cycle to avoid popping or choosing it a second time.
  logic [3:0] head_ok;
  logic [3:0] pop_now;
  logic [3:0] last_pop;
  logic [3:0] abort_hit;
  logic [3:0] retire_chunk_last;
  logic [3:0] retire_end;

  always_comb
    for (int p = 0; p < 4; p++) begin
      head_ok[p]  = head_valid[p] && !head_pop[p];
      pop_now[p]  = head_ok[p] && (pop_due[p] || (ended[p] && !busy[p]));
      last_pop[p] = pop_now[p] && head[p].last;
    end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      head_pop <= '0;
      desc_pop <= '0;
    end else begin
      head_pop <= pop_now;
      desc_pop <= last_pop;
    end

  // issue
  typedef enum logic [2:0] {
    ISSUE_IDLE, ISSUE_LOAD, ISSUE_START_A, ISSUE_START_B, ISSUE_WORDS, ISSUE_INSERT, ISSUE_END,
    ISSUE_VOID
  } issue_state_e;

  issue_state_e state;
  logic [1:0]   cur_port;
  logic [5:0]   words_left;
  logic         one_left;
  logic         first_word;
  logic         resume;
  logic         cur_last;
  logic         cur_void;
  logic         cur_verify;
  logic         cur_4k;
  logic         cur_forced;
  status_e      cur_status;
  logic [9:0]   cur_pos;
  logic         at_pi;
  logic         at_last_data;
  logic [11:0]  cur_addr;
  logic         words_done;
  logic [1:0]   last_served;
  slot_t        issue_slot;

  // position flags saved with the block position
  logic [3:0]   saved_pi;
  logic [3:0]   saved_last_data;
  logic [3:0]   saved_mid;

  logic [3:0]   candidate;
  logic         pick_valid;
  logic [1:0]   pick;

  always_comb
    for (int p = 0; p < 4; p++)
      candidate[p] = head_ok[p] && desc_valid[p] && !busy[p] && !pop_due[p] && !ended[p]
                     && ring_ok[p] && fifo_room;

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int i = 4; i >= 1; i--)
      if (candidate[2'(last_served + 2'(i))]) begin
        pick_valid = 1'b1;
        pick = 2'(last_served + 2'(i));
      end
  end

  // The choice is registered and checked again when it is taken, in the last issue
  // cycle of the chunk before it. The chunk's fields are loaded in the cycle after.
  logic       chosen_valid;
  logic [1:0] chosen;
  logic       finishing;
  logic       take;

  always_ff @(posedge clk_core)
    if (rst_core)
      chosen_valid <= 1'b0;
    else begin
      chosen_valid <= pick_valid;
      chosen       <= pick;
    end

  logic [9:0] data_words;
  logic       needs_insert;
  logic       block_done;
  logic       next_pi;
  logic       next_last_data;

  assign data_words     = cur_4k ? 10'd512 : 10'd64;
  assign needs_insert   = at_last_data && !cur_verify;
  assign block_done     = at_pi || needs_insert;
  assign next_pi        = !block_done && cur_verify && at_last_data;
  assign next_last_data = !block_done && cur_pos == data_words - 10'd2;

  always_comb
    case (state)
      ISSUE_IDLE, ISSUE_END, ISSUE_VOID: finishing = 1'b1;
      ISSUE_WORDS:  finishing = one_left && !needs_insert && !cur_last;
      ISSUE_INSERT: finishing = words_done && !cur_last;
      default:      finishing = 1'b0;
    endcase

  assign take = finishing && chosen_valid && candidate[chosen];

  always_ff @(posedge clk_core) begin
    rd_en      <= '0;
    issue_slot <= '0;

    if (rst_core) begin
      state           <= ISSUE_IDLE;
      last_served     <= '0;
      block_pos       <= '0;
      saved_pi        <= '0;
      saved_last_data <= '0;
      saved_mid       <= '0;
    end else begin
      if (take) begin
        last_served <= chosen;
        cur_port    <= chosen;
      end

      case (state)
        ISSUE_IDLE:
          if (take)
            state <= ISSUE_LOAD;

        ISSUE_LOAD: begin
          words_left   <= head[cur_port].words;
          one_left     <= head[cur_port].words == 6'd1;
          first_word   <= 1'b1;
          resume       <= !head[cur_port].first && saved_mid[cur_port];
          cur_last     <= head[cur_port].last;
          cur_void     <= head[cur_port].void_chunk;
          cur_verify   <= desc[cur_port].pi_mode != PI_INSERT;
          cur_4k       <= desc[cur_port].block_4k;
          cur_forced   <= !head[cur_port].void_chunk && !link_up;
          if (!head[cur_port].void_chunk)
            cur_status <= ST_PATH_DOWN;
          else if (head[cur_port].status == ST_GOOD)
            cur_status <= ST_ABORTED;
          else
            cur_status <= head[cur_port].status;
          cur_pos      <= head[cur_port].first ? 10'd0 : block_pos[cur_port];
          at_pi        <= !head[cur_port].first && saved_pi[cur_port];
          at_last_data <= !head[cur_port].first && saved_last_data[cur_port];
          cur_addr     <= {1'b0, head[cur_port].slot, 5'd0} + {3'd0, head[cur_port].slot, 3'd0};
          words_done   <= 1'b0;
          if (head[cur_port].first)
            state <= ISSUE_START_A;
          else if (head[cur_port].void_chunk || !link_up)
            state <= ISSUE_VOID;
          else
            state <= ISSUE_WORDS;
        end

        ISSUE_START_A: begin
          issue_slot.kind <= SLOT_START_A;
          issue_slot.port <= cur_port;
          state <= ISSUE_START_B;
        end

        ISSUE_START_B: begin
          issue_slot.kind <= SLOT_START_B;
          issue_slot.port <= cur_port;
          state <= (cur_void || cur_forced) ? ISSUE_VOID : ISSUE_WORDS;
        end

        ISSUE_WORDS: begin
          issue_slot.kind       <= SLOT_READ;
          issue_slot.port       <= cur_port;
          issue_slot.pi         <= at_pi;
          issue_slot.restore    <= first_word && resume && !at_pi;
          issue_slot.pi_resume  <= first_word && at_pi;
          issue_slot.chunk_last <= one_left && !needs_insert && !cur_last;
          rd_en[cur_port] <= 1'b1;
          raddr        <= cur_addr;
          cur_addr     <= cur_addr + 12'd1;
          first_word   <= 1'b0;
          words_left   <= words_left - 6'd1;
          one_left     <= words_left == 6'd2;
          cur_pos      <= block_done ? 10'd0 : cur_pos + 10'd1;
          at_pi        <= next_pi;
          at_last_data <= next_last_data;
          words_done   <= one_left;
          if (needs_insert)
            state <= ISSUE_INSERT;
          else if (one_left)
            state <= cur_last ? ISSUE_END : take ? ISSUE_LOAD : ISSUE_IDLE;

          // the block position carries into the port's next chunk
          if (one_left && !needs_insert && !cur_last) begin
            block_pos[cur_port]       <= block_done ? 10'd0 : cur_pos + 10'd1;
            saved_pi[cur_port]        <= next_pi;
            saved_last_data[cur_port] <= next_last_data;
            saved_mid[cur_port]       <= !block_done;
          end
        end

        ISSUE_INSERT: begin
          issue_slot.kind       <= SLOT_INSERT;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= words_done && !cur_last;
          if (!words_done)
            state <= ISSUE_WORDS;
          else
            state <= cur_last ? ISSUE_END : take ? ISSUE_LOAD : ISSUE_IDLE;
          if (words_done && !cur_last) begin
            block_pos[cur_port]       <= '0;
            saved_pi[cur_port]        <= 1'b0;
            saved_last_data[cur_port] <= 1'b0;
            saved_mid[cur_port]       <= 1'b0;
          end
        end

        ISSUE_END: begin
          issue_slot.kind       <= SLOT_END;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= 1'b1;
          state <= take ? ISSUE_LOAD : ISSUE_IDLE;
        end

        ISSUE_VOID: begin
          issue_slot.kind       <= SLOT_VOID;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= 1'b1;
          issue_slot.forced     <= cur_forced;
          issue_slot.status     <= cur_status;
          state <= take ? ISSUE_LOAD : ISSUE_IDLE;
        end

        default: state <= ISSUE_IDLE;
      endcase
    end
  end

  // slice read, latency 2 in the slice, then the select register
  slot_t       slot_1;
  slot_t       slot_2;
  slot_t       slot_s;
  logic [71:0] read_word;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_1 <= '0;
      slot_2 <= '0;
      slot_s <= '0;
    end else begin
      slot_1 <= issue_slot;
      slot_2 <= slot_1;
      slot_s <= slot_2;
    end
    read_word <= rd_data[slot_2.port];
  end

  // ecc syndrome
  slot_t       slot_y;
  logic [63:0] read_code;
  logic [7:0]  read_syndrome;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      slot_y <= '0;
    else
      slot_y <= slot_s;
    read_code     <= read_word[63:0];
    read_syndrome <= ecc_secded_pkg::ecc_check(read_word[63:0]) ^ read_word[71:64];
  end

  // ecc correction
  slot_t       slot_e;
  logic [63:0] decoded;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [63:0] e_data;
  logic        e_corrected;
  logic        e_uncorrectable;
  logic [15:0] e_seed;
  logic [31:0] e_initiator;
  logic [31:0] e_offset;

  pi_ecc u_ecc (
    .code          (read_code),
    .syndrome      (read_syndrome),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core)
      slot_e <= '0;
    else
      slot_e <= slot_y;
    e_data          <= decoded;
    e_corrected     <= slot_y.kind == SLOT_READ && decoded_corrected;
    e_uncorrectable <= slot_y.kind == SLOT_READ && decoded_uncorrectable;
    e_seed          <= slot_y.restore ? saved_advanced[slot_y.port] : 16'h0000;
    e_initiator     <= ref_expected[slot_y.port];
    e_offset        <= port_offset[slot_y.port];
  end

  // crc partial terms, and the port's tags for the compares
  slot_t       slot_p;
  logic [63:0] p_data;
  logic        p_corrected;
  logic        p_uncorrectable;
  logic [15:0] p_app_tag;
  logic [15:0] p_app_mask;
  logic [31:0] p_initiator;
  logic [31:0] p_stored;
  logic [15:0] p_saved_crc;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      slot_p <= '0;
    else
      slot_p <= slot_e;
    p_data          <= e_data;
    p_corrected     <= e_corrected;
    p_uncorrectable <= e_uncorrectable;
    p_app_tag       <= desc[slot_e.port].app_tag;
    p_app_mask      <= desc[slot_e.port].app_mask;
    p_initiator     <= e_initiator;
    p_stored        <= e_initiator + e_offset;
    p_saved_crc     <= saved_crc[slot_e.port];
  end

  // crc term and tag compares
  slot_t       slot_t_;
  logic [63:0] t_data;
  logic        t_word;
  logic        t_corrected;
  logic        t_uncorrectable;
  logic        t_app_ok;
  logic        t_escape;
  logic        t_ref_ok;
  logic        t_insert;
  logic        t_rewrite;
  logic [31:0] t_app_expected;
  logic [31:0] t_initiator;
  logic [31:0] t_stored;
  logic        t_resume_ok;
  logic [15:0] t_saved_crc;
  logic [15:0] crc;
  logic [15:0] crc_advanced;

  logic [15:0] p_guard;
  logic [15:0] p_app;
  logic [31:0] p_ref;

  assign p_guard = {p_data[7:0], p_data[15:8]};
  assign p_app   = {p_data[23:16], p_data[31:24]};
  assign p_ref   = {p_data[39:32], p_data[47:40], p_data[55:48], p_data[63:56]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_t_ <= '0;
      t_word  <= 1'b0;
    end else begin
      slot_t_   <= slot_p;
      t_word    <= slot_p.kind == SLOT_READ && !slot_p.pi;
      t_insert  <= slot_p.kind == SLOT_INSERT;
      t_rewrite <= slot_p.kind == SLOT_READ && slot_p.pi && desc[slot_p.port].pi_mode == PI_PASS &&
                   p_app != 16'hFFFF;
    end
    t_data          <= p_data;
    t_corrected     <= p_corrected;
    t_uncorrectable <= p_uncorrectable;
    t_app_ok    <= ((p_app ^ p_app_tag) & p_app_mask) == 16'h0000;
    t_escape    <= p_app == 16'hFFFF;
    t_ref_ok    <= p_ref == p_stored;
    t_resume_ok <= p_guard == p_saved_crc;
    t_saved_crc <= p_saved_crc;
    t_app_expected <= {p_app_mask, p_app_tag};
    t_initiator    <= p_initiator;
    t_stored       <= p_stored;
  end

  pi_crc u_crc (
    .clk          (clk_core),
    .data         (e_data),
    .seed         (e_seed),
    .word         (t_word),
    .crc          (crc),
    .crc_advanced (crc_advanced)
  );

  // guard compare and inserted PI word, with the checks combined in check order
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t       slot_o;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] o_data;
  logic        o_corrected;
  logic        o_uncorrectable;
  logic        o_fail;
  logic        o_pass;
  status_e     o_status;
  logic [15:0] o_computed;
  logic        o_strip;
  logic [31:0] o_block_bytes;
  logic [31:0] o_total_bytes;
  logic [31:0] o_expected;

  logic [15:0] t_app_tag;
  logic [31:0] t_ref;
  pi_mode_e    t_mode;
  logic        t_4k;
  logic [15:0] t_blocks;
  logic        guard_ok;
  logic        checks_ok;
  status_e     check_status;

  assign t_mode    = desc[slot_t_.port].pi_mode;
  assign t_4k      = desc[slot_t_.port].block_4k;
  assign t_blocks  = desc[slot_t_.port].block_count;
  assign t_app_tag = t_app_expected[15:0];
  assign t_ref     = t_initiator;
  assign guard_ok  = slot_t_.pi_resume ? t_resume_ok : crc == {t_data[7:0], t_data[15:8]};
  assign checks_ok = t_escape || (guard_ok && t_app_ok && t_ref_ok);

  always_comb
    if (t_uncorrectable)
      check_status = ST_ECC;
    else if (!t_escape && !guard_ok)
      check_status = ST_GUARD;
    else if (!t_escape && !t_app_ok)
      check_status = ST_APP_TAG;
    else
      check_status = ST_REF_TAG;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      slot_o <= '0;
    else
      slot_o <= slot_t_;
    // the pass mode rewrite keeps a failing reference tag, which the status reports
    if (t_insert)
      o_data[31:0] <= {t_app_tag[7:0], t_app_tag[15:8], crc[7:0], crc[15:8]};
    else
      o_data[31:0] <= t_data[31:0];
    if (t_insert || (t_rewrite && t_ref_ok))
      o_data[63:32] <= {t_ref[7:0], t_ref[15:8], t_ref[23:16], t_ref[31:24]};
    else
      o_data[63:32] <= t_data[63:32];
    o_corrected     <= t_corrected;
    o_uncorrectable <= t_uncorrectable;
    o_fail     <= slot_t_.kind == SLOT_READ && (t_uncorrectable || (slot_t_.pi && !checks_ok));
    o_pass     <= slot_t_.kind == SLOT_INSERT ||
                  (slot_t_.kind == SLOT_READ && slot_t_.pi && !t_uncorrectable && checks_ok);
    o_status   <= check_status;
    o_computed <= slot_t_.pi_resume ? t_saved_crc : crc;
    o_expected <= t_app_ok ? t_stored : t_app_expected;

    // command sizes, read a stage early to keep them off the retire decision
    o_strip       <= t_mode == PI_STRIP;
    o_block_bytes <= (t_4k ? 32'd4096 : 32'd512) +
                     (t_mode != PI_STRIP ? 32'd8 : 32'd0);
    o_total_bytes <= (t_4k ? {4'd0, t_blocks, 12'd0} : {7'd0, t_blocks, 9'd0}) +
                     (t_mode != PI_STRIP ? {13'd0, t_blocks, 3'd0} : 32'd0);
  end

  // retire decision
  logic [1:0]  port_o;
  logic        dead;
  logic        live;
  logic        emit;
  entry_kind_e kind;
  logic [3:0]  info;
  logic        passed;
  logic        failed;
  logic        use_good;
  logic [31:0] fail_detail;
  logic [63:0] word;

  assign port_o = slot_o.port;
  assign dead   = ended[port_o];
  assign live   = !dead && slot_o.kind inside {SLOT_READ, SLOT_INSERT, SLOT_END, SLOT_VOID};
  assign failed = !dead && o_fail;
  assign passed = !dead && o_pass;
  assign emit   = live || slot_o.kind == SLOT_START_A || slot_o.kind == SLOT_START_B;

  always_comb begin
    kind     = ENTRY_DATA;
    info     = 4'd0;
    use_good = 1'b0;
    case (slot_o.kind)
      SLOT_START_A: kind = ENTRY_START;
      SLOT_START_B: begin
        kind = ENTRY_START;
        info = 4'd1;
      end
      SLOT_END: begin
        kind     = ENTRY_END;
        info     = ST_GOOD[3:0];
        use_good = 1'b1;
      end
      SLOT_VOID: begin
        kind     = ENTRY_END;
        info     = slot_o.status[3:0];
        use_good = slot_o.status == ST_RETRIES;
      end
      default:
        if (o_fail) begin
          kind     = ENTRY_END;
          info     = o_status[3:0];
          use_good = 1'b1;
        end else if (o_pass) begin
          if (o_strip && slot_o.kind == SLOT_READ)
            kind = ENTRY_MARK;
          else
            info = 4'd1;
        end
    endcase
  end

  always_comb
    case (o_status)
      ST_GUARD:   fail_detail = {o_data[7:0], o_data[15:8], o_computed};
      ST_APP_TAG: fail_detail = {o_data[23:16], o_data[31:24], 16'h0000};
      ST_REF_TAG: fail_detail = {o_data[39:32], o_data[47:40], o_data[55:48], o_data[63:56]};
      default:    fail_detail = '0;
    endcase

  always_comb
    case (slot_o.kind)
      SLOT_START_A: word = {desc[port_o].initiator_mac, desc[port_o].cid};
      SLOT_START_B: word = {32'd0, o_total_bytes};
      default:      word = o_data;
    endcase

  always_comb begin
    retire_chunk_last = '0;
    retire_end        = '0;
    retire_chunk_last[port_o] = slot_o.kind != SLOT_NONE && slot_o.chunk_last;
    retire_end[port_o] = failed || (!dead && (slot_o.kind == SLOT_END || slot_o.kind == SLOT_VOID));
  end

  // crc state saved at the end of a chunk
  always_ff @(posedge clk_core)
    if (retire_chunk_last[port_o]) begin
      saved_crc[port_o]      <= crc;
      saved_advanced[port_o] <= crc_advanced;
    end

  // port state
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy      <= '0;
      pop_due   <= '0;
      ended     <= '0;
      abort     <= '0;
      abort_hit <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (take && chosen == 2'(p))
          busy[p] <= 1'b1;
        else if (pop_now[p])
          busy[p] <= 1'b0;

        if (retire_chunk_last[p])
          pop_due[p] <= 1'b1;
        else if (pop_now[p])
          pop_due[p] <= 1'b0;

        if (retire_end[p])
          ended[p] <= 1'b1;
        else if (last_pop[p])
          ended[p] <= 1'b0;

        // a cycle late, to stay in step with the registered pops
        abort[p]     <= abort_hit[p];
        abort_hit[p] <= port_o == 2'(p) && (failed || (!dead && slot_o.kind == SLOT_VOID && slot_o.forced));
      end
    end
  end

  // Retire write, one cycle after the decision. The good bytes are read here, so an
  // END sees the block that passed in the cycle before it.
  logic            write_valid;
  logic [1:0]      r_port;
  entry_kind_e     r_kind;
  logic [3:0]      r_info;
  logic [63:0]     r_word;
  logic [31:0]     r_detail;
  logic            r_failed;
  status_e         r_status;
  logic            r_use_good;
  logic            r_passed;
  logic            r_start;
  logic [31:0]     r_block_bytes;
  logic            r_corrected;
  logic            r_uncorrectable;
  logic            r_offset_load;
  logic [31:0]     r_offset;
  logic [15:0]     r_cid;
  logic [4:0]      r_volume;
  logic [31:0]     r_expected;
  pi_entry_t       write_entry;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_valid     <= 1'b0;
      r_failed        <= 1'b0;
      r_passed        <= 1'b0;
      r_start         <= 1'b0;
      r_offset_load   <= 1'b0;
      r_corrected     <= 1'b0;
      r_uncorrectable <= 1'b0;
    end else begin
      write_valid     <= emit;
      r_failed        <= failed;
      r_passed        <= passed;
      r_start         <= slot_o.kind == SLOT_START_A;
      r_offset_load   <= slot_o.kind == SLOT_START_B;
      r_corrected     <= slot_o.kind == SLOT_READ && o_corrected;
      r_uncorrectable <= slot_o.kind == SLOT_READ && o_uncorrectable;
    end
    r_port        <= port_o;
    r_kind        <= kind;
    r_info        <= info;
    r_word        <= word;
    r_detail      <= fail_detail;
    r_status      <= o_status;
    r_use_good    <= use_good;
    r_block_bytes <= o_block_bytes;
    r_cid         <= desc[port_o].cid;
    r_volume      <= desc[port_o].volume;
    r_expected    <= o_expected;
    r_offset      <= offset_ram[desc[port_o].volume];
  end

  // The table is read once per command, at the retire stage of its second start slot,
  // so a write while the command is served never gives it two offsets.
  always_ff @(posedge clk_core)
    if (r_offset_load)
      port_offset[r_port] <= r_offset;

  always_comb begin
    write_entry = '{port: r_port, kind: r_kind, info: r_info, data: r_word};
    if (r_kind == ENTRY_END)
      write_entry.data = {r_use_good ? good_bytes[r_port] : 32'd0, r_failed ? r_detail : 32'd0};
  end

  // retire context
  always_ff @(posedge clk_core)
    if (r_start) begin
      good_bytes[r_port]   <= '0;
      ref_expected[r_port] <= desc[r_port].lba[31:0];
    end else if (r_passed) begin
      good_bytes[r_port]   <= good_bytes[r_port] + r_block_bytes;
      ref_expected[r_port] <= ref_expected[r_port] + 32'd1;
    end

  // tag error report, beside the counter pulses
  logic r_ref_kind;

  assign r_ref_kind = r_status == ST_REF_TAG;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      report_valid <= 1'b0;
    else
      report_valid <= r_failed && (r_ref_kind || r_status == ST_APP_TAG);
    report_port     <= {ENGINE, r_port};
    report_kind     <= r_ref_kind ? 2'd1 : 2'd2;
    report_cid      <= r_cid;
    report_volume   <= r_volume;
    report_block    <= ref_expected[r_port][15:0] - desc[r_port].lba[15:0];
    report_expected <= r_expected;
    report_received[31:16] <= r_ref_kind ? r_detail[31:16] : 16'h0000;
    report_received[15:0]  <= r_ref_kind ? r_detail[15:0] : r_detail[31:16];
  end

  // statistics
  always_ff @(posedge clk_core) begin
    guard_error       <= '0;
    ref_tag_error     <= '0;
    app_tag_error     <= '0;
    ecc_corrected     <= '0;
    ecc_uncorrectable <= '0;
    if (!rst_core) begin
      guard_error[r_port]       <= r_failed && r_status == ST_GUARD;
      ref_tag_error[r_port]     <= r_failed && r_status == ST_REF_TAG;
      app_tag_error[r_port]     <= r_failed && r_status == ST_APP_TAG;
      ecc_corrected[r_port]     <= r_corrected;
      ecc_uncorrectable[r_port] <= r_uncorrectable;
    end
  end

  // output fifo
  // The reserve keeps the FIFO from filling, so a read never meets the write address
  // and Yosys can leave out its collision bypass on the read data.
  (* no_rw_check *)
  pi_entry_t       fifo_ram [FIFO_DEPTH];
  logic [9:0]      write_ptr;
  logic [9:0]      read_ptr;
  logic [9:0]      read_next;
  logic            empty;
  logic            ram_valid;
  pi_entry_t       ram_entry;
  logic            advance;
  logic            ram_read;
  logic            taken;

  always_ff @(posedge clk_core)
    if (write_valid)
      fifo_ram[write_ptr[8:0]] <= write_entry;

  assign advance  = ram_valid && (!out_valid || out_ready);
  assign ram_read = !empty && (!ram_valid || advance);
  assign taken    = out_valid && out_ready;

  always_ff @(posedge clk_core)
    if (ram_read)
      ram_entry <= fifo_ram[read_ptr[8:0]];

  // the empty flag compares against the read pointer's next value, kept in its own register
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      read_next <= 10'd1;
      empty     <= 1'b1;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_ptr <= write_ptr + 10'd1;
      if (ram_read) begin
        read_ptr  <= read_next;
        read_next <= read_next + 10'd1;
      end
      if (write_valid)
        empty <= 1'b0;
      else if (ram_read)
        empty <= read_next == write_ptr;
      if (ram_read)
        ram_valid <= 1'b1;
      else if (advance)
        ram_valid <= 1'b0;
      if (advance)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
    if (advance)
      out <= ram_entry;
  end

  // space checks, one cycle late and covered by the reserves
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queued    <= '0;
      ring_ok   <= '0;
      fifo_room <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        queued[p] <= queued[p] + 9'(write_valid && r_port == 2'(p))
                               - 9'(taken && out.port == 2'(p));
        ring_ok[p] <= {1'b0, ring_free[p]} >= 12'(RING_RESERVE) + {2'b0, queued[p], 1'b0};
      end
      fifo_room <= 10'(write_ptr - read_ptr) <= 10'(FIFO_DEPTH - FIFO_RESERVE);
    end
  end

endmodule
