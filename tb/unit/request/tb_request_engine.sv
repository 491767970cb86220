`timescale 1ns / 1ps

module tb_request_engine;
  import rrs_pkg::*;

  logic clk_core = 1'b0;
  always #5.714 clk_core = ~clk_core;

  localparam real CYCLE_NS = 11.428;

  logic          rst_core;
  logic          rst_core_por;
  logic [7:0]       cmd_valid;
  logic [7:0][35:0] cmd_word;
  logic [7:0]       cmd_take;
  logic          issue_valid;
  issue_t        issue;
  logic          issue_ready;
  logic          event_valid;
  piece_event_t  event_data;
  logic          event_ready;
  logic          link_up;
  logic [7:0]    head_valid;
  chunk_head_t   head [8];
  logic [7:0]    head_pop;
  logic [7:0]    desc_valid;
  cmd_desc_t     desc [8];
  logic [7:0]    desc_pop;
  logic [7:0]    abort;
  logic [15:0]   tag_timeout_us;
  logic [7:0]    retry;
  logic [7:0]    stale_piece;
  logic [7:0]    link_crc_error;
  logic [7:0]    tag_timeout;
  logic [1:0]    epoch;

  request_engine dut (.*);

  // settings
  int seed = 1;
  int commands_per_port = 150;
  int timeout_us = 40;
  int fault_percent = 6;
  int cursed_per_mille = 8;
  int abort_per_mille = 4;

  int errors = 0;
  bit debug = 0;
  int debug_tag = 0;
  bit debug_stale = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("FAIL tb_request_engine: too many errors");
      $finish;
    end
  endfunction

  // models
  class Command;
    cmd_desc_t d;
    int        port;
    int        words;
    int        chunks;
    longint    accept_cycle = -1;
    bit        ended;
    bit        aborted;
    longint    abort_cycle;
    bit        in_void;
    status_e   first_void;
    int        popped;
    int        next_issue;
    bit        cursed [int];
    bit        third_issue;
  endclass

  class Read;
    int      port;
    int      slot;
    int      gen;
    int      epoch;
    int      words;
    Command  c;
    int      chunk;
    int      piece_offset [$];
    int      piece_count [$];
    int      next_piece;
    int      bad_piece = -1;
    int      lost_piece = -1;
    longint  issue_cycle;
  endclass

  Command pending [8][$];
  Command open_commands [8][$];
  Read    open_reads [8][$];
  Read    old_reads [8][$];

  Command     slot_command [8][64];
  int         slot_chunk [8][64];
  int         slot_gen [8][64];
  int         slot_tries [8][64];
  longint     slot_issue_cycle [8][64];
  bit [39:0]  slot_marks [8][64];
  bit         slot_bad [8][64];
  bit         slot_third_bad [8][64];
  int         head_slot [8];
  int         slot_sent [8][64];
  longint     slot_pop_cycle [8][64];

  int         epoch_model = 0;
  bit         epoch_known = 0;
  longint     last_link_low = -1000;
  longint     link_low_edges [$];

  int count_retry [8];
  int count_stale [8];
  int count_crc [8];
  int count_timeout [8];
  int expect_retry [8];
  int expect_stale [8];
  int expect_crc [8];
  int expect_timeout_min [8];
  int expect_timeout_extra [8];
  int expect_stale_extra [8];
  int expect_crc_extra [8];
  int commands_done = 0;
  int aborted_count = 0;
  int chunks_data = 0;
  int chunks_void = 0;
  int status_count [status_e];

  piece_event_t event_queue [$];
  int           event_kind_queue [$];   // 0 current, 1 old issue, 2 stale kind, 3 header, 4 after a bad trailer
  Read          event_read_queue [$];

  bit host_enabled = 1;
  int handover_drop = -1;
  longint drop_start = -1;
  bit pops_enabled = 1;
  int issue_ready_percent = 85;
  int pop_percent = 70;
  int event_percent = 80;

  // chunk geometry
  function automatic int stream_words(cmd_desc_t d);
    int w = d.block_4k ? 512 : 64;
    if (d.pi_mode != PI_INSERT) w++;
    return w * int'(d.block_count);
  endfunction

  function automatic int chunk_words(Command c, int k);
    int rest = c.words - 40 * k;
    return rest > 40 ? 40 : rest;
  endfunction

  function automatic Command new_command(int port);
    Command c = new;
    int size = $urandom_range(0, 99);
    c.port = port;
    c.d.initiator_mac = {16'($urandom), $urandom};
    c.d.cid = 16'($urandom);
    c.d.pi_mode = pi_mode_e'($urandom_range(0, 2));
    c.d.block_4k = size >= 90;
    c.d.lba = {16'($urandom), $urandom};
    if (size < 60) c.d.block_count = 16'($urandom_range(1, 2));
    else if (size < 85) c.d.block_count = 16'($urandom_range(3, 12));
    else if (size < 90) c.d.block_count = 16'($urandom_range(30, 45));
    else c.d.block_count = 16'($urandom_range(1, 3));
    c.d.app_tag = 16'($urandom);
    c.d.app_mask = 16'($urandom);
    c.d.volume = 5'($urandom);
    c.words = stream_words(c.d);
    c.chunks = (c.words + 39) / 40;
    return c;
  endfunction

  function automatic bit link_low_between(longint from, longint upto);
    foreach (link_low_edges[i])
      if (link_low_edges[i] >= from && link_low_edges[i] <= upto)
        return 1;
    return 0;
  endfunction

  function automatic Command oldest(int p);
    foreach (open_commands[p][i])
      if (!open_commands[p][i].ended)
        return open_commands[p][i];
    return null;
  endfunction

  // issue check
  task automatic take_issue();
    int p = int'(issue.tag[8:6]);
    int s = int'(issue.tag[5:0]);
    Command c = null;
    int k = -1;
    Read r;

    if (debug && int'(issue.tag) == debug_tag) $display("%0d issue port %0d slot %0d gen %0d lba %h offset %0d words %0d", cycle, p, s, issue.gen, issue.lba, issue.offset, issue.words);
    if (!link_up)
      fail("read issued while the link is down");
    if (epoch_known && int'(issue.epoch) != epoch_model)
      fail($sformatf("issue epoch %0d expected %0d", issue.epoch, epoch_model));
    // requests dropped before they leave use up no generation, across resets and link losses too
    if (slot_sent[p][s] >= 0 && int'(issue.gen) != (slot_sent[p][s] + 1) % 8)
      fail($sformatf("port %0d slot %0d gen %0d after %0d", p, s, issue.gen, slot_sent[p][s]));
    slot_gen[p][s] = int'(issue.gen);
    slot_sent[p][s] = int'(issue.gen);

    if (slot_command[p][s] != null) begin
      // reissue of the chunk in the slot
      c = slot_command[p][s];
      k = slot_chunk[p][s];
      if (issue.lba != c.d.lba || issue.offset != 32'(320 * k))
        fail($sformatf("port %0d slot %0d reissue does not match its chunk", p, s));
      if (c.aborted && cycle > c.abort_cycle + 3)
        fail($sformatf("port %0d slot %0d reissued after its command was aborted", p, s));
      if (slot_tries[p][s] >= 3)
        fail($sformatf("port %0d slot %0d issued a fourth time", p, s));
      if (!slot_bad[p][s]) begin
        if (real'(cycle - slot_issue_cycle[p][s]) < real'(timeout_us) * 87.5)
          fail($sformatf("port %0d slot %0d reissued after %0d cycles without cause", p, s,
                         cycle - slot_issue_cycle[p][s]));
        expect_timeout_min[p]++;
      end
      expect_retry[p]++;
      slot_tries[p][s]++;
      if (slot_tries[p][s] == 3) c.third_issue = 1;
      foreach (open_reads[p][i])
        if (open_reads[p][i].slot == s) begin
          old_reads[p].push_back(open_reads[p][i]);
          open_reads[p].delete(i);
          break;
        end
    end else begin
      // new chunk: the next chunk of an open command in order
      foreach (open_commands[p][i]) begin
        Command o = open_commands[p][i];
        if (!o.ended && o.next_issue < o.chunks && o.d.lba == issue.lba) begin
          c = o;
          break;
        end
      end
      if (c == null) begin
        fail($sformatf("port %0d slot %0d issue matches no open command", p, s));
        return;
      end
      k = c.next_issue;
      if (issue.offset != 32'(320 * k))
        fail($sformatf("port %0d chunk offset %0d expected chunk %0d", p, issue.offset, k));
      c.next_issue++;
      slot_command[p][s] = c;
      slot_chunk[p][s] = k;
      slot_tries[p][s] = 1;
    end

    if (int'(issue.words) != chunk_words(c, k) || issue.pi_present != (c.d.pi_mode != PI_INSERT) ||
        issue.block_4k != c.d.block_4k || issue.volume != c.d.volume)
      fail($sformatf("port %0d slot %0d issue fields wrong", p, s));

    slot_issue_cycle[p][s] = cycle;
    slot_marks[p][s] = '0;
    slot_bad[p][s] = 0;

    // the host answers in pieces, in any order, sometimes badly
    r = new;
    r.port = p;
    r.slot = s;
    r.gen = int'(issue.gen);
    r.epoch = int'(issue.epoch);
    r.words = int'(issue.words);
    r.c = c;
    r.chunk = k;
    r.issue_cycle = cycle;
    begin
      int at = 0;
      while (at < r.words) begin
        int n = $urandom_range(1, r.words - at);
        if ($urandom_range(0, 1)) n = r.words - at;
        r.piece_offset.push_back(at);
        r.piece_count.push_back(n);
        at += n;
      end
      r.piece_offset.shuffle();
      for (int i = 0; i < r.piece_offset.size(); i++) r.piece_count[i] = 0;
      foreach (r.piece_offset[i]) begin
        int end_at = r.words;
        foreach (r.piece_offset[j])
          if (r.piece_offset[j] > r.piece_offset[i] && r.piece_offset[j] < end_at)
            end_at = r.piece_offset[j];
        r.piece_count[i] = end_at - r.piece_offset[i];
      end
    end
    if (c.cursed.exists(k) || $urandom_range(1, 100) <= fault_percent) begin
      if ($urandom_range(0, 1))
        r.bad_piece = $urandom_range(0, r.piece_offset.size() - 1);
      else
        r.lost_piece = $urandom_range(0, r.piece_offset.size() - 1);
    end
    open_reads[p].push_back(r);
  endtask

  // host: one event from one port's window of 32 oldest open reads
  function automatic void host_event();
    int p = $urandom_range(0, 7);
    int pick;
    Read r;
    piece_event_t e;
    int extra = $urandom_range(0, 199);

    if (!link_up || !host_enabled) return;

    e = '0;
    if (extra == 0) begin
      e.kind = EV_HEADER;
      e.tag = 9'($urandom);
      event_queue.push_back(e); event_kind_queue.push_back(3); event_read_queue.push_back(null);
      return;
    end
    if (extra == 1) begin
      e.kind = EV_STALE;
      e.tag = {3'(p), 6'($urandom)};
      e.gen = 3'($urandom);
      event_queue.push_back(e); event_kind_queue.push_back(2); event_read_queue.push_back(null);
      return;
    end
    if (extra == 2 && old_reads[p].size() != 0) begin
      Read o = old_reads[p][$urandom_range(0, old_reads[p].size() - 1)];
      if (o.epoch != epoch_model ||
          (o.gen != slot_gen[p][o.slot] && o.gen != (slot_gen[p][o.slot] + 1) % 8)) begin
        e.kind = EV_PIECE;
        e.tag = {3'(p), 6'(o.slot)};
        e.gen = 3'(o.gen);
        e.epoch = 2'(o.epoch);
        e.offset = 6'(o.piece_offset[0]);
        e.count = 6'(o.piece_count[0]);
        e.crc_ok = 1'($urandom);
        event_queue.push_back(e); event_kind_queue.push_back(1); event_read_queue.push_back(o);
      end
      return;
    end

    if (open_reads[p].size() == 0) return;
    pick = $urandom_range(0, (open_reads[p].size() < 32 ? open_reads[p].size() : 32) - 1);
    if (cycle - open_reads[p][0].issue_cycle > 1200) pick = 0;
    r = open_reads[p][pick];

    while (r.next_piece < r.piece_offset.size() && r.next_piece == r.lost_piece)
      r.next_piece++;
    if (r.next_piece < r.piece_offset.size()) begin
      e.kind = EV_PIECE;
      e.tag = {3'(p), 6'(r.slot)};
      e.gen = 3'(r.gen);
      e.epoch = 2'(r.epoch);
      e.offset = 6'(r.piece_offset[r.next_piece]);
      e.count = 6'(r.piece_count[r.next_piece]);
      e.crc_ok = r.next_piece != r.bad_piece;
      event_queue.push_back(e); event_kind_queue.push_back(0); event_read_queue.push_back(r);
      if (r.next_piece == r.bad_piece) begin
        // now and then a good piece of the same issue follows the bad one at once,
        // which the engine must ignore because the bad trailer ended the issue
        if (r.next_piece + 1 < r.piece_offset.size() && r.next_piece + 1 != r.lost_piece &&
            $urandom_range(0, 1)) begin
          e.offset = 6'(r.piece_offset[r.next_piece + 1]);
          e.count = 6'(r.piece_count[r.next_piece + 1]);
          e.crc_ok = 1'b1;
          event_queue.push_back(e); event_kind_queue.push_back(4); event_read_queue.push_back(r);
        end
        r.next_piece = r.piece_offset.size();
      end else
        r.next_piece++;
    end
    while (r.next_piece < r.piece_offset.size() && r.next_piece == r.lost_piece)
      r.next_piece++;
    if (r.next_piece >= r.piece_offset.size()) begin
      open_reads[p].delete(pick);
      old_reads[p].push_back(r);
      if (old_reads[p].size() > 16) void'(old_reads[p].pop_front());
    end
  endfunction

  // an event enters the engine
  function automatic void event_taken(piece_event_t e, int kind, Read r);
    int p = int'(e.tag[8:6]);
    int s = int'(e.tag[5:0]);
    if (debug && int'(e.tag) == debug_tag)
      $display("%0d event kind %0d gen %0d offset %0d count %0d crc %0b", cycle, kind, e.gen, e.offset, e.count, e.crc_ok);
    // every written piece with a bad trailer is a link CRC error, and a good
    // one is stale only for its epoch
    case (kind)
      0, 1, 4: begin
        if (kind == 0 && r.gen == slot_gen[p][s] && r.epoch == epoch_model && slot_command[p][s] == r.c) begin
          if (e.crc_ok) begin
            for (int w = 0; w < int'(e.count); w++) slot_marks[p][s][int'(e.offset) + w] = 1'b1;
          end else
            slot_bad[p][s] = 1;
        end
        if (!e.crc_ok)
          expect_crc[p]++;
        else if (r.epoch != epoch_model) begin
          expect_stale[p]++;
          if (debug_stale) $display("%0d bench stale kind %0d tag %0d gen %0d", cycle, kind, e.tag, e.gen);
        end
      end
      2: begin
        expect_stale[p]++;
        if (debug_stale) $display("%0d bench stale kind %0d tag %0d gen %0d", cycle, kind, e.tag, e.gen);
      end
      default: ;
    endcase
  endfunction

  // head check and pop
  // The head is the one shown when the pop was decided, a cycle before the pop.
  chunk_head_t popped_head [8];

  function automatic void take_head(int p);
    chunk_head_t h = popped_head[p];
    longint seen = cycle - 1;
    Command c = oldest(p);
    int s = head_slot[p];
    if (debug && p * 64 + s == debug_tag)
      $display("%0d pop void %0b words %0d", cycle, h.void_chunk, h.words);

    if (c == null) begin
      fail($sformatf("port %0d head with no open command", p));
      return;
    end
    if (int'(h.slot) != s)
      fail($sformatf("port %0d head slot %0d expected %0d", p, h.slot, s));
    if (!desc_valid[p] || desc[p] !== c.d)
      fail($sformatf("port %0d descriptor does not match the oldest command", p));

    if (h.void_chunk) begin
      chunks_void++;
      if (!c.in_void) begin
        c.in_void = 1;
        c.first_void = h.status;
        case (h.status)
          ST_PATH_DOWN:
            if (!link_low_between(c.accept_cycle - 1, cycle))
              fail($sformatf("port %0d PATH_DOWN without a link loss", p));
          ST_RETRIES: begin
            bit found = 0;
            for (int i = 0; i < 64; i++)
              if (slot_command[p][i] == c && slot_tries[p][i] == 3)
                found = 1;
            if (!found)
              fail($sformatf("port %0d RETRIES without three failed issues", p));
          end
          ST_GOOD:
            if (!c.aborted)
              fail($sformatf("port %0d void chunk with GOOD but no abort", p));
          default:
            fail($sformatf("port %0d void status %0h", p, h.status));
        endcase
      end
      if (slot_command[p][s] == c && !slot_bad[p][s] &&
          slot_marks[p][s] != 40'hFF_FFFF_FFFF >> (40 - chunk_words(c, slot_chunk[p][s])))
        expect_timeout_extra[p]++;
    end else begin
      int k = c.popped;
      chunks_data++;
      if (c.in_void)
        fail($sformatf("port %0d data chunk after a void chunk of the command", p));
      if (c.aborted && seen > c.abort_cycle + 1)
        fail($sformatf("port %0d data chunk after an abort", p));
      if (link_low_between(c.accept_cycle + 2, seen - 2))
        fail($sformatf("port %0d data chunk %0d of a command open across a link loss (accepted %0d, slot %0d)",
                       p, k, c.accept_cycle, s));
      if (slot_command[p][s] != c || slot_chunk[p][s] != k)
        fail($sformatf("port %0d slot %0d holds the wrong chunk", p, s));
      else begin
        bit [39:0] want = 40'hFF_FFFF_FFFF >> (40 - chunk_words(c, k));
        if (slot_marks[p][s] != want || slot_bad[p][s])
          fail($sformatf("port %0d slot %0d presented before it was complete", p, s));
      end
      if (int'(h.words) != chunk_words(c, k) || h.first != (k == 0) || h.last != (k == c.chunks - 1))
        fail($sformatf("port %0d chunk %0d head fields wrong", p, k));
      c.popped++;
    end

    slot_pop_cycle[p][s] = cycle;
    slot_command[p][s] = null;
    foreach (open_reads[p][i])
      if (open_reads[p][i].slot == s) begin
        open_reads[p].delete(i);
        break;
      end
    head_slot[p] = (s + 1) % 64;

    if (h.last) begin
      c.ended = 1;
      commands_done++;
      if (c.aborted) aborted_count++;
      if (c.in_void) status_count[c.first_void]++;
      else status_count[ST_GOOD]++;
      while (open_commands[p].size() != 0 && open_commands[p][0].ended)
        void'(open_commands[p].pop_front());
    end
  endfunction

  // stimulus and checks, all on the rising edge
  logic link_up_before = 1'b1;
  logic rst_core_before = 1'b1;
  logic [36*DESC_WORDS-1:0] sending [8];
  int send_word [8] = '{default: 0};

  always @(posedge clk_core) begin
    cycle++;

    // epoch model: a link loss outside a core reset and the end of a core reset advance it
    if (epoch_known && ((link_up_before && !link_up && !rst_core && !rst_core_before) ||
                        (rst_core_before && !rst_core)))
      epoch_model = (epoch_model + 1) % 4;
    link_up_before <= link_up;
    rst_core_before <= rst_core;

    if (rst_core) begin
      // a read can still leave in the first cycle of the reset, and it uses up its generation
      if (issue_valid && issue_ready)
        slot_sent[issue.tag[8:6]][issue.tag[5:0]] = int'(issue.gen);
      for (int p = 0; p < 8; p++) begin
        open_commands[p].delete();
        foreach (open_reads[p][i]) old_reads[p].push_back(open_reads[p][i]);
        open_reads[p].delete();
        head_slot[p] = 0;
        for (int s = 0; s < 64; s++) begin
          slot_command[p][s] = null;
          slot_gen[p][s] = -1;
        end
      end
      event_queue.delete();
      event_kind_queue.delete();
      event_read_queue.delete();
    end else if (!rst_core_por) begin
      // statistics
      for (int p = 0; p < 8; p++) begin
        count_retry[p] += int'(retry[p]);
        count_stale[p] += int'(stale_piece[p]);
        count_crc[p] += int'(link_crc_error[p]);
        count_timeout[p] += int'(tag_timeout[p]);
      end

      if (!link_up) begin
        if (debug && (link_low_edges.size() == 0 || link_low_edges[$] != cycle - 1)) $display("%0d link low", cycle);
        link_low_edges.push_back(cycle);
        for (int p = 0; p < 8; p++) begin
          foreach (open_reads[p][i]) old_reads[p].push_back(open_reads[p][i]);
          open_reads[p].delete();
        end
      end

      // commands
      for (int p = 0; p < 8; p++)
        if (cmd_valid[p] && cmd_take[p]) begin
          automatic Command c = pending[p].pop_front();
          c.accept_cycle = cycle;
          open_commands[p].push_back(c);
          sending[p] = pack_desc(c.d);
          send_word[p] = 1;
          if (handover_drop >= 0)
            drop_start = cycle + handover_drop;
        end

      // link loss placed inside a handover
      if (cycle == drop_start)
        link_up <= 1'b0;
      else if (cycle == drop_start + 2)
        link_up <= 1'b1;

      // reads and events
      if (issue_valid && issue_ready)
        take_issue();
      if (event_valid && event_ready) begin
        event_taken(event_queue[0], event_kind_queue[0], event_read_queue[0]);
        void'(event_queue.pop_front());
        void'(event_kind_queue.pop_front());
        void'(event_read_queue.pop_front());
      end

      // heads, like a pi engine that pops every chunk
      for (int p = 0; p < 8; p++)
        if (head_pop[p]) take_head(p);
      for (int p = 0; p < 8; p++)
        if (abort[p]) begin
          automatic Command c = oldest(p);
          c.aborted = 1;
          c.abort_cycle = cycle;
        end
    end

    // drive the next cycle
    // Each port behaves like a parser: word 0 waits with the valid, and after
    // a take the valid drops and words 1 to 4 follow one a cycle.
    for (int p = 0; p < 8; p++) begin
      if (rst_core)
        send_word[p] = 0;
      if (send_word[p] != 0) begin
        cmd_valid[p] <= 1'b0;
        cmd_word[p] <= sending[p][36*send_word[p] +: 36];
        send_word[p] = send_word[p] == DESC_WORDS - 1 ? 0 : send_word[p] + 1;
      end else begin
        cmd_valid[p] <= pending[p].size() != 0 && !rst_core;
        if (pending[p].size() != 0) cmd_word[p] <= pack_desc(pending[p][0].d)[35:0];
      end
    end

    issue_ready <= $urandom_range(1, 100) <= issue_ready_percent;

    for (int i = 0; i < 2; i++)
      if (event_queue.size() < 4 && $urandom_range(1, 100) <= event_percent)
        host_event();
    event_valid <= event_queue.size() != 0;
    if (event_queue.size() != 0) event_data <= event_queue[0];

    head_pop <= '0;
    desc_pop <= '0;
    abort <= '0;
    for (int p = 0; p < 8; p++)
      if (!rst_core && pops_enabled && head_valid[p] && desc_valid[p] && !head_pop[p] && !abort[p] &&
          $urandom_range(1, 100) <= pop_percent) begin
        automatic Command c = oldest(p);
        if (c != null && !c.aborted && !c.in_void && head[p].first == 0 &&
            $urandom_range(1, 1000) <= abort_per_mille)
          abort[p] <= 1'b1;
        else begin
          head_pop[p] <= 1'b1;
          desc_pop[p] <= head[p].last;
          popped_head[p] <= head[p];
        end
      end
  end

  // a popped head is gone from head_valid in the cycle after the pop
  logic [7:0] pop_seen;

  always @(posedge clk_core) begin
    pop_seen <= rst_core ? '0 : head_pop;
    if (!rst_core)
      for (int p = 0; p < 8; p++)
        if (pop_seen[p] && head_valid[p])
          fail($sformatf("port %0d head still valid in the cycle after its pop", p));
  end

  // registered loss test against its definition
  always @(posedge clk_core)
    if (!rst_core)
      for (int p = 0; p < 8; p++)
        if (dut.in_loss[p] != (dut.loss_active[p] && dut.head_ptr[p] != dut.loss_end[p]))
          fail($sformatf("port %0d in_loss disagrees with the loss range", p));

  always @(posedge clk_core)
    if (debug && dut.slots.s3_valid && dut.slots.s3_tag == 9'(debug_tag))
      $display("%0d s3 op %0d state %0d gen %0d tries %0d reissue %0b failed %0b push %0b", cycle, dut.slots.s3_op,
               dut.slots.s3_data.state, dut.slots.s3_data.gen, dut.slots.s3_data.tries, dut.slots.s3_reissue,
               dut.slots.s3_failed, dut.slots.request_push);

  always @(posedge clk_core)
    if (debug && dut.slots.s2_valid && dut.slots.s2.tag == 9'(debug_tag))
      $display("%0d s2 op %0d ram %0d/%0d s3 %0b wb %0b wb2 %0b", cycle, dut.slots.s2.op, dut.slots.table_rdata_q.state,
               dut.slots.table_rdata_q.gen, dut.slots.hit_s3, dut.slots.hit_wb, dut.slots.hit_wb2);
  always @(posedge clk_core)
    if (debug && dut.slots.table_we && dut.slots.table_waddr == 9'(debug_tag))
      $display("%0d write state %0d gen %0d", cycle, dut.slots.table_wdata.state, dut.slots.table_wdata.gen);

  always @(posedge clk_core)
    if (debug_stale && dut.slots.s2_valid && dut.slots.s2.op == 0 && dut.slots.stale)
      $display("%0d STALE tag %0d gen %0d epoch_ok %0b cur state %0d gen %0d overlap %0b", cycle, dut.slots.s2.tag,
               dut.slots.s2.gen, dut.slots.s2.epoch_ok, dut.slots.current.state, dut.slots.current.gen,
               (dut.slots.current.marks & dut.slots.s2.mask) != 0);

  // liveness: an open read must not outlive the timeout by more than a scan round
  always @(posedge clk_core) begin
    if (!rst_core && link_up && cycle % 256 == 0)
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 64; s++)
          if (slot_command[p][s] != null) begin
            automatic Command c = slot_command[p][s];
            automatic bit [39:0] full = 40'hFF_FFFF_FFFF >> (40 - chunk_words(c, slot_chunk[p][s]));
            if (slot_tries[p][s] < 3 && !c.aborted && !c.in_void && !c.third_issue && !slot_bad[p][s] &&
                slot_marks[p][s] != full && !link_low_between(slot_issue_cycle[p][s], cycle) &&
                real'(cycle - slot_issue_cycle[p][s]) * CYCLE_NS > real'(timeout_us) * 1000.0 + 9000.0)
              fail($sformatf("port %0d slot %0d open for %0d cycles without a reissue", p, s,
                             cycle - slot_issue_cycle[p][s]));
          end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic add_commands(int per_port);
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < per_port; i++) begin
        Command c = new_command(p);
        if ($urandom_range(1, 1000) <= cursed_per_mille)
          c.cursed[$urandom_range(0, c.chunks - 1)] = 1;
        pending[p].push_back(c);
      end
  endtask

  function automatic int open_total();
    int n = 0;
    for (int p = 0; p < 8; p++) n += open_commands[p].size() + pending[p].size();
    return n;
  endfunction

  task automatic drain(string where, int limit);
    int waited = 0;
    while (open_total() != 0 && waited < limit) begin
      wait_cycles(100);
      waited += 100;
    end
    if (open_total() != 0) begin
      fail($sformatf("%s: %0d commands still open after %0d cycles", where, open_total(), limit));
      for (int p = 0; p < 8; p++) begin
        automatic Command c = oldest(p);
        if (c != null)
          $display("port %0d: oldest chunks %0d popped %0d issued %0d void %0b; head %0d alloc %0d freed %0d loaded %0b valid %0b desc %0b chunker %0d reads %0d",
                   p, c.chunks, c.popped, c.next_issue, c.in_void, dut.head_ptr[p], dut.alloc_ptr[p], dut.freed_ptr[p],
                   dut.head_loaded[p], head_valid[p], desc_valid[p], dut.chunk_state[p], open_reads[p].size());
      end
    end
  endtask

  // events stop a little before the link falls, so that the stale count is exact
  task automatic link_loss(int down_cycles);
    host_enabled = 0;
    while (event_queue.size() != 0) @(posedge clk_core);
    wait_cycles(30);
    link_up <= 1'b0;
    wait_cycles(down_cycles);
    link_up <= 1'b1;
    host_enabled = 1;
  endtask

  task automatic core_reset();
    rst_core <= 1'b1;
    wait_cycles(4);
    rst_core <= 1'b0;
  endtask

  task automatic check_counters(string where);
    host_enabled = 0;
    while (event_queue.size() != 0) @(posedge clk_core);
    wait_cycles(10);
    host_enabled = 1;
    for (int p = 0; p < 8; p++) begin
      if (count_retry[p] != expect_retry[p])
        fail($sformatf("%s: port %0d retry %0d expected %0d", where, p, count_retry[p], expect_retry[p]));
      if (count_stale[p] < expect_stale[p] || count_stale[p] > expect_stale[p] + expect_stale_extra[p])
        fail($sformatf("%s: port %0d stale %0d expected %0d to %0d", where, p, count_stale[p], expect_stale[p],
                       expect_stale[p] + expect_stale_extra[p]));
      if (count_crc[p] < expect_crc[p] || count_crc[p] > expect_crc[p] + expect_crc_extra[p])
        fail($sformatf("%s: port %0d crc %0d expected %0d to %0d", where, p, count_crc[p], expect_crc[p],
                       expect_crc[p] + expect_crc_extra[p]));
      if (count_timeout[p] < expect_timeout_min[p] ||
          count_timeout[p] > expect_timeout_min[p] + expect_timeout_extra[p])
        fail($sformatf("%s: port %0d timeouts %0d expected %0d to %0d", where, p, count_timeout[p],
                       expect_timeout_min[p], expect_timeout_min[p] + expect_timeout_extra[p]));
    end
  endtask

  // two pieces of one chunk that enter the engine 1 to 6 cycles apart, so
  // that the second meets the first in stage 3, in either write-behind
  // register or in the RAM; the chunk must be handed over long before a timeout
  task automatic spaced_pieces();
    for (int spacing = 1; spacing <= 6; spacing++) begin
      automatic Command c = new_command(0);
      automatic Read r;
      automatic piece_event_t e;
      automatic longint sent;

      host_enabled = 0;
      c.d.pi_mode = PI_INSERT;
      c.d.block_4k = 1'b0;
      c.d.block_count = 16'd1;
      c.words = stream_words(c.d);
      c.chunks = (c.words + 39) / 40;
      pending[0].push_back(c);
      while (open_reads[0].size() == 0) @(posedge clk_core);
      r = open_reads[0][0];
      if (r.c != c || r.chunk != 0) begin
        fail("spaced pieces: first read is not the directed chunk");
        return;
      end

      e = '0;
      e.kind = EV_PIECE;
      e.tag = {3'd0, 6'(r.slot)};
      e.gen = 3'(r.gen);
      e.epoch = 2'(r.epoch);
      e.crc_ok = 1'b1;
      e.offset = 6'd0;
      e.count = 6'd20;
      event_queue.push_back(e); event_kind_queue.push_back(0); event_read_queue.push_back(r);
      if (spacing > 1) begin
        while (event_queue.size() != 0) @(posedge clk_core);
        wait_cycles(spacing - 2);
      end
      e.offset = 6'd20;
      e.count = 6'(r.words - 20);
      event_queue.push_back(e); event_kind_queue.push_back(0); event_read_queue.push_back(r);
      r.next_piece = r.piece_offset.size();
      open_reads[0].delete(0);
      old_reads[0].push_back(r);
      sent = cycle;

      while (c.popped == 0 && cycle - sent < 300) @(posedge clk_core);
      if (c.popped == 0)
        fail($sformatf("spaced pieces: chunk not handed over %0d cycles after its pieces %0d cycles apart",
                       cycle - sent, spacing));
      host_enabled = 1;
      drain("spaced pieces", 100000);
    end
  endtask

  // A two-cycle link loss starts 0 to 2 cycles after the take is seen, while
  // the engine writes the descriptor and before its write pointer moves.
  // The command counts as taken, so it must end with PATH_DOWN.
  task automatic loss_in_handover();
    for (int delay = 0; delay <= 2; delay++) begin
      automatic Command c = new_command(0);
      handover_drop = delay;
      pending[0].push_back(c);
      drain("loss in handover", 100000);
      handover_drop = -1;
      if (!c.in_void || c.first_void != ST_PATH_DOWN)
        fail($sformatf("loss in handover: delay %0d, command not ended with PATH_DOWN", delay));
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("commands=%d", commands_per_port)) ;
    debug = $test$plusargs("debug");
    debug_stale = $test$plusargs("debug_stale");
    if ($value$plusargs("tag=%d", debug_tag)) ;
    void'($urandom(seed));
    for (int p = 0; p < 8; p++) begin
      head_slot[p] = 0;
      for (int s = 0; s < 64; s++) begin
        slot_command[p][s] = null;
        slot_gen[p][s] = -1;
        slot_sent[p][s] = -1;
      end
    end

    rst_core_por = 1'b1;
    rst_core = 1'b1;
    link_up = 1'b1;
    cmd_valid = '0;
    issue_ready = 1'b0;
    event_valid = 1'b0;
    event_data = '0;
    head_pop = '0;
    desc_pop = '0;
    abort = '0;
    tag_timeout_us = 16'(timeout_us);
    cmd_word = '0;
    wait_cycles(4);
    rst_core_por <= 1'b0;
    wait_cycles(2);
    rst_core <= 1'b0;
    wait_cycles(3);
    epoch_model = int'(epoch);
    epoch_known = 1;

    // clean traffic
    fault_percent = 0;
    cursed_per_mille = 0;
    abort_per_mille = 0;
    add_commands(commands_per_port / 3);
    drain("clean", 400000);
    check_counters("clean");

    // pieces of one chunk at set spacings
    spaced_pieces();
    check_counters("spaced pieces");

    loss_in_handover();
    check_counters("loss in handover");

    // faults, stale pieces, aborts and retries
    fault_percent = 6;
    cursed_per_mille = 40;
    abort_per_mille = 4;
    add_commands(commands_per_port / 3);
    drain("faults", 600000);
    check_counters("faults");

    // link losses in mid-traffic, then a slow engine that fills every slot
    add_commands(commands_per_port / 3);
    wait_cycles(3000);
    link_loss(300);
    wait_cycles(2000);
    link_loss(5);
    pop_percent = 3;
    wait_cycles(6000);
    pop_percent = 70;
    drain("link loss", 600000);
    check_counters("link loss");

    // core reset in mid-traffic, then commands at once
    add_commands(8);
    wait_cycles(1500);
    core_reset();
    add_commands(6);
    drain("core reset", 400000);

    $display("commands %0d, data chunks %0d, void chunks %0d, good %0d, retries %0d, path down %0d, aborted %0d",
             commands_done, chunks_data, chunks_void, status_count[ST_GOOD], status_count[ST_RETRIES],
             status_count[ST_PATH_DOWN], aborted_count);
    for (int p = 0; p < 8; p++)
      $display("port %0d: retry %0d stale %0d crc %0d timeout %0d", p, count_retry[p], count_stale[p],
               count_crc[p], count_timeout[p]);
    if (errors == 0) $display("PASS tb_request_engine");
    else $display("FAIL tb_request_engine: %0d errors", errors);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL tb_request_engine: time-out");
    $finish;
  end

endmodule
