module pi_engine
  import rrs_pkg::*;
  import pi_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,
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
  output logic [3:0]       ecc_uncorrectable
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

  // chunk pops
  logic [3:0] pop_now;
  logic [3:0] retire_chunk_last;
  logic [3:0] retire_end;

  always_comb
    for (int p = 0; p < 4; p++)
      pop_now[p] = head_valid[p] && (pop_due[p] || (ended[p] && !busy[p]));

  assign head_pop = pop_now;

  always_comb
    for (int p = 0; p < 4; p++)
      desc_pop[p] = pop_now[p] && head[p].last;

  // issue
  typedef enum logic [2:0] {
    ISSUE_IDLE, ISSUE_START_A, ISSUE_START_B, ISSUE_WORDS, ISSUE_INSERT, ISSUE_END, ISSUE_VOID
  } issue_state_e;

  issue_state_e state;
  logic [1:0]   cur_port;
  logic [5:0]   cur_words;
  logic         cur_last;
  logic         cur_void;
  logic         cur_verify;
  logic         cur_4k;
  logic         cur_forced;
  status_e      cur_status;
  logic [9:0]   cur_pos;
  logic [5:0]   cur_word;
  logic [11:0]  cur_addr;
  logic         words_done;
  logic [1:0]   last_served;
  slot_t        issue_slot;

  logic [3:0]   candidate;
  logic         pick_valid;
  logic [1:0]   pick;

  always_comb
    for (int p = 0; p < 4; p++)
      candidate[p] = head_valid[p] && desc_valid[p] && !busy[p] && !pop_due[p] && !ended[p]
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

  logic [9:0] data_words;
  logic       word_pi;
  logic       word_last_data;
  logic       word_last;
  logic       needs_insert;

  assign data_words     = cur_4k ? 10'd512 : 10'd64;
  assign word_pi        = cur_verify && cur_pos == data_words;
  assign word_last_data = cur_pos == data_words - 10'd1;
  assign word_last      = cur_word == cur_words - 6'd1;
  assign needs_insert   = word_last_data && !cur_verify;

  logic [3:0] issue_busy_set;
  logic       issue_done;

  always_ff @(posedge clk_core) begin
    issue_busy_set <= '0;
    issue_done     <= 1'b0;
    rd_en          <= '0;
    issue_slot     <= '0;

    if (rst_core) begin
      state       <= ISSUE_IDLE;
      last_served <= '0;
    end else begin
      case (state)
        ISSUE_IDLE:
          if (pick_valid) begin
            issue_busy_set[pick] <= 1'b1;
            last_served <= pick;
            cur_port    <= pick;
            cur_words   <= head[pick].words;
            cur_last    <= head[pick].last;
            cur_void    <= head[pick].void_chunk;
            cur_verify  <= desc[pick].pi_mode != PI_INSERT;
            cur_4k      <= desc[pick].block_4k;
            cur_forced  <= !head[pick].void_chunk && !link_up;
            if (!head[pick].void_chunk)
              cur_status <= ST_PATH_DOWN;
            else if (head[pick].status == ST_GOOD)
              cur_status <= ST_ABORTED;
            else
              cur_status <= head[pick].status;
            cur_pos    <= head[pick].first ? 10'd0 : block_pos[pick];
            cur_word   <= '0;
            cur_addr   <= {1'b0, head[pick].slot, 5'd0} + {3'd0, head[pick].slot, 3'd0};
            words_done <= 1'b0;
            if (head[pick].first)
              state <= ISSUE_START_A;
            else if (head[pick].void_chunk || !link_up)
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
          issue_slot.pi         <= word_pi;
          issue_slot.restore    <= cur_word == '0 && cur_pos != '0 && !word_pi;
          issue_slot.pi_resume  <= cur_word == '0 && word_pi;
          issue_slot.chunk_last <= word_last && !needs_insert && !cur_last;
          rd_en[cur_port] <= 1'b1;
          raddr    <= cur_addr;
          cur_addr <= cur_addr + 12'd1;
          cur_word <= cur_word + 6'd1;
          cur_pos  <= (word_pi || needs_insert) ? 10'd0 : cur_pos + 10'd1;
          words_done <= word_last;
          if (needs_insert)
            state <= ISSUE_INSERT;
          else if (word_last)
            state <= cur_last ? ISSUE_END : ISSUE_IDLE;
          issue_done <= word_last && !needs_insert && !cur_last;
        end

        ISSUE_INSERT: begin
          issue_slot.kind       <= SLOT_INSERT;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= words_done && !cur_last;
          if (!words_done)
            state <= ISSUE_WORDS;
          else
            state <= cur_last ? ISSUE_END : ISSUE_IDLE;
          issue_done <= words_done && !cur_last;
        end

        ISSUE_END: begin
          issue_slot.kind       <= SLOT_END;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= 1'b1;
          state      <= ISSUE_IDLE;
          issue_done <= 1'b1;
        end

        ISSUE_VOID: begin
          issue_slot.kind       <= SLOT_VOID;
          issue_slot.port       <= cur_port;
          issue_slot.chunk_last <= 1'b1;
          issue_slot.forced     <= cur_forced;
          issue_slot.status     <= cur_status;
          state      <= ISSUE_IDLE;
          issue_done <= 1'b1;
        end

        default: state <= ISSUE_IDLE;
      endcase
    end
  end

  // block position is written back once the chunk is issued
  always_ff @(posedge clk_core)
    if (rst_core)
      block_pos <= '0;
    else if (issue_done)
      block_pos[cur_port] <= cur_pos;

  // slice read, latency 2 in the slice and 1 in the select register with the syndrome
  slot_t       slot_1;
  slot_t       slot_2;
  slot_t       slot_r;
  logic [63:0] read_code;
  logic [71:0] read_select;
  logic [7:0]  read_syndrome;

  assign read_select = rd_data[slot_2.port];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_1 <= '0;
      slot_2 <= '0;
      slot_r <= '0;
    end else begin
      slot_1 <= issue_slot;
      slot_2 <= slot_1;
      slot_r <= slot_2;
    end
    read_code     <= read_select[63:0];
    read_syndrome <= ecc_secded_pkg::ecc_check(read_select[63:0]) ^ read_select[71:64];
  end

  // ecc
  slot_t       slot_e;
  logic [63:0] decoded;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [63:0] e_data;
  logic        e_corrected;
  logic        e_uncorrectable;
  logic [15:0] e_seed;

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
      slot_e <= slot_r;
    e_data          <= decoded;
    e_corrected     <= slot_r.kind == SLOT_READ && decoded_corrected;
    e_uncorrectable <= slot_r.kind == SLOT_READ && decoded_uncorrectable;
    e_seed          <= slot_r.restore ? saved_advanced[slot_r.port] : 16'h0000;
  end

  // crc term and tag checks
  slot_t       slot_t_;
  logic [63:0] t_data;
  logic        t_word;
  logic        t_corrected;
  logic        t_uncorrectable;
  logic        t_app_ok;
  logic        t_escape;
  logic        t_ref_ok;
  logic        t_resume_ok;
  logic [15:0] crc;
  logic [15:0] crc_advanced;

  logic [15:0] e_guard;
  logic [15:0] e_app;
  logic [31:0] e_ref;

  assign e_guard = {e_data[7:0], e_data[15:8]};
  assign e_app   = {e_data[23:16], e_data[31:24]};
  assign e_ref   = {e_data[39:32], e_data[47:40], e_data[55:48], e_data[63:56]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_t_ <= '0;
      t_word  <= 1'b0;
    end else begin
      slot_t_ <= slot_e;
      t_word  <= slot_e.kind == SLOT_READ && !slot_e.pi;
    end
    t_data          <= e_data;
    t_corrected     <= e_corrected;
    t_uncorrectable <= e_uncorrectable;
    t_app_ok    <= ((e_app ^ desc[slot_e.port].app_tag) & desc[slot_e.port].app_mask) == 16'h0000;
    t_escape    <= e_app == 16'hFFFF;
    t_ref_ok    <= e_ref == ref_expected[slot_e.port];
    t_resume_ok <= e_guard == saved_crc[slot_e.port];
  end

  pi_crc u_crc (
    .clk          (clk_core),
    .data         (e_data),
    .seed         (e_seed),
    .word         (t_word),
    .crc          (crc),
    .crc_advanced (crc_advanced)
  );

  // guard compare and inserted PI word
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t       slot_o;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] o_data;
  logic        o_corrected;
  logic        o_uncorrectable;
  logic        o_guard_ok;
  logic        o_app_ok;
  logic        o_escape;
  logic        o_ref_ok;
  logic [15:0] o_computed;

  logic [15:0] t_app_tag;
  logic [31:0] t_ref;

  assign t_app_tag = desc[slot_t_.port].app_tag;
  assign t_ref     = ref_expected[slot_t_.port];

  always_ff @(posedge clk_core) begin
    if (rst_core)
      slot_o <= '0;
    else
      slot_o <= slot_t_;
    if (slot_t_.kind == SLOT_INSERT)
      o_data <= pack_bytes(crc[15:8], crc[7:0], t_app_tag[15:8], t_app_tag[7:0],
                           t_ref[31:24], t_ref[23:16], t_ref[15:8], t_ref[7:0]);
    else
      o_data <= t_data;
    o_corrected     <= t_corrected;
    o_uncorrectable <= t_uncorrectable;
    o_guard_ok <= slot_t_.pi_resume ? t_resume_ok : crc == {t_data[7:0], t_data[15:8]};
    o_computed <= slot_t_.pi_resume ? saved_crc[slot_t_.port] : crc;
    o_app_ok   <= t_app_ok;
    o_escape   <= t_escape;
    o_ref_ok   <= t_ref_ok;
  end

  // retire
  logic [1:0]  port_o;
  /* verilator lint_off UNUSEDSIGNAL */
  cmd_desc_t   desc_o;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        dead;
  logic [31:0] block_bytes;
  logic [31:0] total_bytes;
  logic        emit;
  pi_entry_t   entry;
  logic        passed;
  logic        failed;
  status_e     fail_status;
  logic [31:0] fail_detail;

  assign port_o = slot_o.port;
  assign desc_o = desc[port_o];
  assign dead   = ended[port_o];

  always_comb begin
    block_bytes = desc_o.block_4k ? 32'd4096 : 32'd512;
    if (desc_o.pi_mode != PI_STRIP)
      block_bytes = block_bytes + 32'd8;
    total_bytes = desc_o.block_4k ? {4'd0, desc_o.block_count, 12'd0} : {7'd0, desc_o.block_count, 9'd0};
    if (desc_o.pi_mode != PI_STRIP)
      total_bytes = total_bytes + {13'd0, desc_o.block_count, 3'd0};
  end

  always_comb begin
    emit        = 1'b0;
    entry       = '{port: port_o, kind: ENTRY_DATA, info: 4'd0, data: o_data};
    passed      = 1'b0;
    failed      = 1'b0;
    fail_status = ST_GOOD;
    fail_detail = '0;

    case (slot_o.kind)
      SLOT_READ:
        if (!dead) begin
          if (o_uncorrectable) begin
            failed      = 1'b1;
            fail_status = ST_ECC;
          end else if (!slot_o.pi) begin
            emit = 1'b1;
          end else if (!o_escape && !o_guard_ok) begin
            failed      = 1'b1;
            fail_status = ST_GUARD;
            fail_detail = {o_data[7:0], o_data[15:8], o_computed};
          end else if (!o_escape && !o_app_ok) begin
            failed      = 1'b1;
            fail_status = ST_APP_TAG;
            fail_detail = {o_data[23:16], o_data[31:24], 16'h0000};
          end else if (!o_escape && !o_ref_ok) begin
            failed      = 1'b1;
            fail_status = ST_REF_TAG;
            fail_detail = {o_data[39:32], o_data[47:40], o_data[55:48], o_data[63:56]};
          end else begin
            passed = 1'b1;
            emit   = 1'b1;
            if (desc_o.pi_mode == PI_STRIP)
              entry.kind = ENTRY_MARK;
            else
              entry.info = 4'd1;
          end
        end

      SLOT_INSERT:
        if (!dead) begin
          passed     = 1'b1;
          emit       = 1'b1;
          entry.info = 4'd1;
        end

      SLOT_START_A: begin
        emit       = 1'b1;
        entry.kind = ENTRY_START;
        entry.data = {desc_o.initiator_mac, desc_o.cid};
      end

      SLOT_START_B: begin
        emit       = 1'b1;
        entry.kind = ENTRY_START;
        entry.info = 4'd1;
        entry.data = {32'd0, total_bytes};
      end

      SLOT_END:
        if (!dead) begin
          emit       = 1'b1;
          entry.kind = ENTRY_END;
          entry.info = ST_GOOD[3:0];
          entry.data = {good_bytes[port_o], 32'd0};
        end

      SLOT_VOID:
        if (!dead) begin
          emit       = 1'b1;
          entry.kind = ENTRY_END;
          entry.info = slot_o.status[3:0];
          entry.data = {slot_o.status == ST_RETRIES ? good_bytes[port_o] : 32'd0, 32'd0};
        end

      default: ;
    endcase

    if (failed) begin
      emit       = 1'b1;
      entry.kind = ENTRY_END;
      entry.info = fail_status[3:0];
      entry.data = {good_bytes[port_o], fail_detail};
    end
  end

  always_comb begin
    retire_chunk_last = '0;
    retire_end        = '0;
    retire_chunk_last[port_o] = slot_o.kind != SLOT_NONE && slot_o.chunk_last;
    retire_end[port_o] = failed || (!dead && (slot_o.kind == SLOT_END || slot_o.kind == SLOT_VOID));
  end

  // retire context
  always_ff @(posedge clk_core) begin
    if (slot_o.kind == SLOT_START_A) begin
      good_bytes[port_o]   <= '0;
      ref_expected[port_o] <= desc_o.lba[31:0];
    end else if (passed) begin
      good_bytes[port_o]   <= good_bytes[port_o] + block_bytes;
      ref_expected[port_o] <= ref_expected[port_o] + 32'd1;
    end
    if (retire_chunk_last[port_o]) begin
      saved_crc[port_o]      <= crc;
      saved_advanced[port_o] <= crc_advanced;
    end
  end

  // port state
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy    <= '0;
      pop_due <= '0;
      ended   <= '0;
      abort   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (issue_busy_set[p])
          busy[p] <= 1'b1;
        else if (pop_now[p])
          busy[p] <= 1'b0;

        if (retire_chunk_last[p])
          pop_due[p] <= 1'b1;
        else if (pop_now[p])
          pop_due[p] <= 1'b0;

        if (retire_end[p])
          ended[p] <= 1'b1;
        else if (desc_pop[p])
          ended[p] <= 1'b0;

        abort[p] <= port_o == 2'(p) && (failed || (!dead && slot_o.kind == SLOT_VOID && slot_o.forced));
      end
    end
  end

  // statistics
  always_ff @(posedge clk_core) begin
    guard_error       <= '0;
    ref_tag_error     <= '0;
    app_tag_error     <= '0;
    ecc_corrected     <= '0;
    ecc_uncorrectable <= '0;
    if (!rst_core) begin
      guard_error[port_o]       <= failed && fail_status == ST_GUARD;
      ref_tag_error[port_o]     <= failed && fail_status == ST_REF_TAG;
      app_tag_error[port_o]     <= failed && fail_status == ST_APP_TAG;
      ecc_corrected[port_o]     <= slot_o.kind == SLOT_READ && o_corrected;
      ecc_uncorrectable[port_o] <= slot_o.kind == SLOT_READ && o_uncorrectable;
    end
  end

  // output fifo
  logic            write_valid;
  pi_entry_t       write_entry;
  pi_entry_t       fifo_ram [FIFO_DEPTH];
  logic [9:0]      write_ptr;
  logic [9:0]      read_ptr;
  logic [9:0]      fill;
  logic            ram_valid;
  pi_entry_t       ram_entry;
  logic            advance;
  logic            ram_read;
  logic            taken;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      write_valid <= 1'b0;
    else
      write_valid <= emit;
    write_entry <= entry;
  end

  always_ff @(posedge clk_core)
    if (write_valid)
      fifo_ram[write_ptr[8:0]] <= write_entry;

  assign fill     = write_ptr - read_ptr;
  assign advance  = ram_valid && (!out_valid || out_ready);
  assign ram_read = fill != '0 && (!ram_valid || advance);
  assign taken    = out_valid && out_ready;

  always_ff @(posedge clk_core)
    if (ram_read)
      ram_entry <= fifo_ram[read_ptr[8:0]];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_ptr <= write_ptr + 10'd1;
      if (ram_read)
        read_ptr <= read_ptr + 10'd1;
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
        queued[p] <= queued[p] + 9'(write_valid && write_entry.port == 2'(p))
                               - 9'(taken && out.port == 2'(p));
        ring_ok[p] <= {1'b0, ring_free[p]} >= 12'(RING_RESERVE) + {2'b0, queued[p], 1'b0};
      end
      fifo_room <= fill <= 10'(FIFO_DEPTH - FIFO_RESERVE);
    end
  end

endmodule
