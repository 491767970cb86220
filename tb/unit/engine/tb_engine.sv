`timescale 1ns / 1ps

module tb_engine;
  import rrs_pkg::*;
  import pi_pkg::*;

  localparam int HOST_WORDS = 1 << 18;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_GUARD   = 1;
  localparam int FAULT_APP     = 2;
  localparam int FAULT_REF     = 3;
  localparam int FAULT_ECC     = 4;
  localparam int FAULT_FIXED   = 5;
  localparam int FAULT_ESCAPE  = 6;
  localparam int FAULT_RETRIES = 7;
  localparam int FAULT_ALL     = 8;
  localparam int FAULT_APP_REF = 9;
  localparam int FAULT_ECC_ALL = 10;
  localparam int FAULT_ESCAPE_STORED = 11;   // escape block whose tag is the stored tag

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;
  logic engine_reset = 1'b0;
  logic link_up = 1'b1;
  always #5.714 clk = ~clk;

  int errors = 0;
  int checked_frames = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // stop a run that has gone wrong, which keeps the planted fault runs short
  always @(posedge clk)
    if (errors > 100) begin
      $display("FAIL: more than 100 errors by cycle %0d", cycle);
      $fatal(1, "FAIL");
    end

  // dut
  logic [3:0]       head_valid;
  chunk_head_t      head [4];
  logic [3:0]       head_pop;
  logic [3:0]       desc_valid;
  cmd_desc_t        desc [4];
  logic [3:0]       desc_pop;
  logic [3:0]       abort_req;
  logic [3:0]       rd_en;
  logic [11:0]      raddr;
  logic [71:0]      rd_data [4];
  logic [3:0][10:0] ring_free;
  logic             entry_valid;
  pi_entry_t        entry;
  logic             entry_ready;
  logic [3:0]       guard_error;
  logic [3:0]       ref_tag_error;
  logic [3:0]       app_tag_error;
  logic [3:0]       ecc_corrected;
  logic [3:0]       ecc_uncorrectable;
  logic             offset_write = 1'b0;
  logic [4:0]       offset_index = '0;
  logic [31:0]      offset_data = '0;
  tag_report_t      report;
  logic [10:0]      payload_size;
  logic [47:0]      port_mac [4];
  logic [3:0]       op_valid;
  frame_op_t        op;
  logic [3:0]       op_ready;

  logic             reject_valid [4];
  reject_t          reject [4];
  logic             reject_ready [4];
  logic             cmd_closed [4];
  logic             txb_we [4];
  logic [9:0]       txb_waddr [4];
  logic [63:0]      txb_wdata [4];
  logic [10:0]      txb_commit [4];
  logic [10:0]      txb_consumed [4];
  logic             txb_flush_req [4];
  logic             txb_flush_ack [4];
  logic             txb_tx_reset [4];
  logic             data_frame [4];
  logic             status_frame [4];
  logic             errlog_valid [4];
  errlog_t          errlog [4];
  logic             errlog_ready [4];

  // engine 1, so that the reports carry global ports 4 to 7
  pi_engine #(.ENGINE (1'b1)) u_engine (
    .clk_core (clk), .rst_core (rst || engine_reset), .rst_core_por (por), .link_up (link_up),
    .head_valid, .head, .head_pop, .desc_valid, .desc, .desc_pop, .abort (abort_req),
    .rd_en, .raddr, .rd_data, .ring_free,
    .out_valid (entry_valid), .out (entry), .out_ready (entry_ready),
    .guard_error, .ref_tag_error, .app_tag_error, .ecc_corrected, .ecc_uncorrectable,
    .offset_write, .offset_index, .offset_data,
    .report_valid (report.valid), .report_port (report.port), .report_kind (report.kind),
    .report_cid (report.cid), .report_volume (report.volume), .report_block (report.block),
    .report_expected (report.expected), .report_received (report.received)
  );

  packetizer u_packetizer (
    .clk_core (clk), .rst_core (rst), .payload_size, .port_mac,
    .in_valid (entry_valid), .in (entry), .in_ready (entry_ready),
    .op_valid, .op, .op_ready
  );

  // The engine's ring check counts the entries still queued in the engine and covers
  // the rest, those in the packetizer's skid register and the framer's op intake too,
  // with its reserve. A framer must therefore never hold an op for ring space.
  int space_holds = 0;
  int order_errors = 0;

  for (genvar p = 0; p < 4; p++) begin : g_framer
    always @(posedge clk)
      if (status_frame[p] && u_framer.mode == 3'd5)
        resends++;

    always @(posedge clk)
      if (!rst && u_framer.queued_valid && u_framer.run_idle && !u_framer.take_reject &&
          ((u_framer.queued.op.kind == OP_WRITE && !u_framer.doomed && !u_framer.room_word) ||
           (u_framer.queued.op.kind == OP_END && !u_framer.room_frame))) begin
        if (space_holds < 5)
          $display("%0d: port %0d holds the packetizer for ring space", cycle, p);
        space_holds++;
        errors++;
      end

    // the framer decides on a START only while no command is open and on the other
    // kinds only while one is, so its op order must hold at the intake output
    always @(posedge clk)
      if (!rst && u_framer.queued_valid &&
          (u_framer.queued.op.kind == OP_START) == u_framer.cmd_open) begin
        if (order_errors < 5)
          $display("%0d: port %0d has %s at the intake with cmd_open %0d", cycle, p,
                   u_framer.queued.op.kind.name(), u_framer.cmd_open);
        order_errors++;
        errors++;
      end

    resp_framer #(.PORT (3'(p))) u_framer (
      .clk_core (clk), .rst_core (rst), .port_mac (port_mac[p]), .link_up (link_up),
      .op_valid (op_valid[p]), .op (op), .op_ready (op_ready[p]),
      .reject_valid (reject_valid[p]), .reject (reject[p]), .reject_ready (reject_ready[p]),
      .cmd_closed (cmd_closed[p]),
      .txb_we (txb_we[p]), .txb_waddr (txb_waddr[p]), .txb_wdata (txb_wdata[p]),
      .txb_commit (txb_commit[p]), .txb_consumed (txb_consumed[p]),
      .txb_flush_req (txb_flush_req[p]), .txb_flush_ack (txb_flush_ack[p]),
      .txb_tx_reset (txb_tx_reset[p]), .ring_free (ring_free[p]),
      .data_frame (data_frame[p]), .status_frame (status_frame[p]),
      .errlog_valid (errlog_valid[p]), .errlog (errlog[p]), .errlog_ready (errlog_ready[p])
    );
  end

  // reference crc, bit at a time
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    for (int i = 7; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ value[i]) ? 16'h8BB7 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [71:0] ecc_code(input logic [63:0] data);
    return {ecc_secded_pkg::ecc_check(data), data};
  endfunction

  // host streams, chunks and commands per port
  typedef struct {
    int          cmd;
    int          base;
    int          word;
    int          words;
    logic [5:0]  slot;
    logic        first;
    logic        last;
    logic        void_chunk;
    status_e     status;
  } chunk_t;

  typedef struct {
    cmd_desc_t   desc;
    int          id;
  } command_t;

  logic [63:0] host_mem [4*HOST_WORDS];
  int          host_fill [4];
  int          bad_word [4][$];
  int          bad_bits [4][$];
  chunk_t      chunks [4][$];
  command_t    commands [4][$];
  int          chunk_count [4];
  int          command_id = 0;
  int          head_delay [4];
  int          head_delay_max = 12;
  logic [71:0] slice_ram [4][SLICE_WORDS];
  int          abort_style = 0;

  // Under link loss or a tx reset the outcome of each command depends on timing, so
  // frames are checked per command against its own output stream instead.
  bit           loose = 0;
  byte unsigned stream_store [$];
  int           stream_base [int];
  int           stream_total [int];
  int           stream_psize [int];
  status_e      loose_status [int];
  logic [31:0]  loose_good [int];
  logic [31:0]  loose_detail [int];
  int           next_seq [int];
  int           status_seen [int];
  int           loose_open = 0;
  int           loose_count [16];
  int           flushes = 0;
  int           resends = 0;
  logic         tx_reset_force [4];

  // strict link loss: every command open at the loss ends PATH_DOWN with no data, and
  // no rejection goes out ahead of its status
  bit           strict = 0;
  bit           mac_real = 0;
  int           link_down_cycles = 400;
  int           loss_cycle = -1;
  // The framer reacts to link_up in the cycle after it falls, and a frame that the MAC
  // starts in that same cycle was committed before the loss could be seen.
  int           react_cycle = -1;
  int           strict_cids [4][$];
  bit           open_at_loss [int];
  int           open_left [4];
  int           loss_span [4];
  int           worst_span = 0;
  int           whole_behind = 0;
  int           frame_began [4];
  int           ends_written [4];
  int           starts_taken [4];
  int           reject_hold = 0;
  logic         tx_reset_seen [4] = '{default: 1'b0};

  // expected frames, bytes in one queue per port
  byte unsigned expect_bytes [4][$];
  int           expect_len [4][$];
  reject_t      reject_queue [4][$];
  byte unsigned reject_bytes [4][$];
  int           reject_len [4][$];
  int           expect_closed [4];
  int           seen_closed [4];
  errlog_t      expect_log [4][$];
  int           expect_guard [4];
  int           expect_app [4];
  int           expect_ref [4];
  int           seen_guard [4];
  int           seen_app [4];
  int           seen_ref [4];

  // reference tag offsets as the engine should hold them, and the expected tag reports
  logic [31:0]  offset_model [32] = '{default: 32'd0};
  int           pin_volume = -1;
  tag_report_t  expect_report [4][$];
  int           reports_checked = 0;

  function automatic void push_header(int port, logic [47:0] dest, byte unsigned kind,
                                      byte unsigned flags, logic [15:0] cid, int length,
                                      ref byte unsigned frame[$]);
    for (int i = 5; i >= 0; i--) frame.push_back(dest[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(port_mac[port][8*i +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(kind);
    frame.push_back(flags);
    frame.push_back(cid[15:8]);
    frame.push_back(cid[7:0]);
  endfunction

  function automatic void push_word32(logic [31:0] value, ref byte unsigned frame[$]);
    for (int i = 3; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endfunction

  function automatic void status_bytes(int port, logic [47:0] dest, logic [15:0] cid,
                                       status_e status, logic [31:0] good, logic [31:0] detail,
                                       ref byte unsigned frame[$]);
    push_header(port, dest, 8'h13, 8'h00, cid, 32, frame);
    frame.push_back(status);
    frame.push_back(8'h00);
    push_word32(good, frame);
    push_word32(detail, frame);
    push_word32(0, frame);
  endfunction

  task automatic add_reject(int port, logic [15:0] cid, status_e status);
    byte unsigned frame[$];
    logic [47:0] dest = {16'h0A0B, 16'(cid), 16'h7777};
    status_bytes(port, dest, cid, status, 0, 0, frame);
    foreach (frame[i]) reject_bytes[port].push_back(frame[i]);
    reject_len[port].push_back(frame.size());
    reject_queue[port].push_back('{initiator_mac: dest, cid: cid, status: status});
    if (!loose)
      expect_log[port].push_back('{port: 3'(port), status: status, cid: cid, good_bytes: 0,
                                   detail: 0});
  endtask

  // one command: host stream, chunks, expected frames and status
  task automatic add_command(int port, pi_mode_e mode, bit block_4k, int blocks, int fault,
                             int fault_block, int retry_chunk);
    int          data_bytes = block_4k ? 4096 : 512;
    bit          verify = mode != PI_INSERT;
    int          host_block = data_bytes + (verify ? 8 : 0);
    int          out_block = data_bytes + (mode == PI_STRIP ? 0 : 8);
    int          host_words = blocks * host_block / 8;
    int          base = host_fill[port];
    logic [47:0] lba;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [15:0] cid;
    logic [47:0] initiator;
    logic [4:0]  volume;
    logic [31:0] offset;
    tag_report_t report_want;
    byte unsigned out_stream[$];
    byte unsigned block_data[];
    status_e     status = ST_GOOD;
    logic [31:0] good = 0;
    logic [31:0] detail = 0;
    int          psize = int'(payload_size);
    int          total;
    int          frame_count;

    cid       = 16'(command_id * 7 + 3);
    initiator = {8'h02, 8'(port), 32'(command_id * 2654435761)};
    lba       = (command_id % 3 == 0) ? 48'h0000_FFFF_FFFE : {16'h0000, 32'($urandom)};
    app_tag   = 16'($urandom);
    app_mask  = 16'($urandom) | 16'h0010;
    if (app_tag == 16'hFFFF) app_tag = 16'h1234;
    volume    = pin_volume >= 0 ? 5'(pin_volume) : 5'($urandom);
    if (fault == FAULT_ESCAPE_STORED && volume == 5'd0)
      volume = 5'd5;
    offset    = offset_model[volume];
    report_want = '0;
    block_data = new[data_bytes];

    // host stream and output stream
    for (int b = 0; b < blocks; b++) begin
      logic [15:0] guard = 16'h0000;
      logic [15:0] pi_app = app_tag ^ (16'($urandom) & ~app_mask);
      logic [31:0] pi_ref = lba[31:0] + 32'(b) + offset;
      logic [15:0] computed;
      byte unsigned pi[8];
      int          word_base = base + b * host_block / 8;

      for (int i = 0; i < data_bytes; i++) begin
        block_data[i] = 8'($urandom);
        guard = crc_byte(guard, block_data[i]);
      end
      computed = guard;

      if (verify && b == fault_block)
        case (fault)
          FAULT_GUARD:  guard = guard ^ 16'h0101;
          FAULT_APP:    pi_app = app_tag ^ (app_mask & -app_mask);
          FAULT_REF:    pi_ref = pi_ref + 32'd1000;
          FAULT_ALL, FAULT_ECC_ALL: begin
            guard  = guard ^ 16'h0101;
            pi_app = app_tag ^ (app_mask & -app_mask);
            pi_ref = pi_ref + 32'd7;
          end
          FAULT_APP_REF: begin
            pi_app = app_tag ^ (app_mask & -app_mask);
            pi_ref = pi_ref + 32'd7;
          end
          FAULT_ESCAPE: begin
            pi_app = 16'hFFFF;
            guard  = guard ^ 16'h8000;
            pi_ref = ~pi_ref;
          end
          FAULT_ESCAPE_STORED: begin
            pi_app = 16'hFFFF;
            guard  = guard ^ 16'h8000;
          end
          default: ;
        endcase
      if (!verify)
        pi_app = app_tag;
      pi = '{guard[15:8], guard[7:0], pi_app[15:8], pi_app[7:0],
             pi_ref[31:24], pi_ref[23:16], pi_ref[15:8], pi_ref[7:0]};

      for (int w = 0; w < data_bytes / 8; w++) begin
        logic [63:0] word = '0;
        for (int k = 7; k >= 0; k--)
          word = {word[55:0], block_data[8*w + k]};
        host_mem[port * HOST_WORDS + word_base + w] = word;
      end
      if (verify)
        host_mem[port * HOST_WORDS + word_base + data_bytes / 8] =
          {pi[7], pi[6], pi[5], pi[4], pi[3], pi[2], pi[1], pi[0]};

      // first failure in check order
      if (status == ST_GOOD && fault_block == b) begin
        if (fault == FAULT_ECC || fault == FAULT_ECC_ALL) begin
          status = ST_ECC;
          detail = 0;
        end else if (verify && (fault == FAULT_GUARD || fault == FAULT_ALL)) begin
          status = ST_GUARD;
          detail = {guard, computed};
        end else if (verify && (fault == FAULT_APP || fault == FAULT_APP_REF)) begin
          status = ST_APP_TAG;
          detail = {pi_app, 16'h0000};
          report_want = '{valid: 1'b1, port: {1'b1, 2'(port)}, kind: 2'd2, cid: cid,
                          volume: volume, block: 16'(b), expected: {app_mask, app_tag},
                          received: {16'h0000, pi_app}};
        end else if (verify && fault == FAULT_REF) begin
          status = ST_REF_TAG;
          detail = pi_ref;
          report_want = '{valid: 1'b1, port: {1'b1, 2'(port)}, kind: 2'd1, cid: cid,
                          volume: volume, block: 16'(b), expected: lba[31:0] + 32'(b) + offset,
                          received: pi_ref};
        end
        if (status != ST_GOOD) begin
          good = 32'(b * out_block);
        end
      end

      if ((fault == FAULT_ECC || fault == FAULT_ECC_ALL) && b == fault_block) begin
        bad_word[port].push_back(word_base + 3);
        bad_bits[port].push_back(2);
      end
      if (fault == FAULT_FIXED && b == fault_block) begin
        bad_word[port].push_back(word_base + data_bytes / 8 - 1);
        bad_bits[port].push_back(1);
      end

      // insert and pass send the initiator's tag, except that an escape block passes as is
      for (int i = 0; i < data_bytes; i++) out_stream.push_back(block_data[i]);
      begin
        logic [31:0] initiator_ref = lba[31:0] + 32'(b);
        if (mode == PI_INSERT) begin
          pi = '{computed[15:8], computed[7:0], app_tag[15:8], app_tag[7:0],
                 initiator_ref[31:24], initiator_ref[23:16], initiator_ref[15:8], initiator_ref[7:0]};
          for (int k = 0; k < 8; k++) out_stream.push_back(pi[k]);
        end else if (mode == PI_PASS) begin
          if (pi_app != 16'hFFFF)
            for (int k = 0; k < 4; k++)
              pi[4 + k] = initiator_ref[31 - 8*k -: 8];
          for (int k = 0; k < 8; k++) out_stream.push_back(pi[k]);
        end
      end
    end
    host_fill[port] = base + host_words;

    // chunks
    for (int c = 0; c * 40 < host_words; c++) begin
      chunk_t chunk;
      chunk.cmd   = command_id;
      chunk.base  = base;
      chunk.word  = c * 40;
      chunk.words = (host_words - c * 40 > 40) ? 40 : host_words - c * 40;
      chunk.slot  = 6'(chunk_count[port]);
      chunk.first = c == 0;
      chunk.last  = (c + 1) * 40 >= host_words;
      chunk.void_chunk = 1'b0;
      chunk.status = ST_GOOD;
      chunk_count[port]++;
      if (fault == FAULT_RETRIES && c == retry_chunk) begin
        chunk.void_chunk = 1'b1;
        chunk.status = ST_RETRIES;
        chunk.last = 1'b1;
        chunks[port].push_back(chunk);
        status = ST_RETRIES;
        good = 32'((c * 40 / (host_block / 8)) * out_block);
        break;
      end
      chunks[port].push_back(chunk);
    end

    total = out_stream.size();
    stream_base[cid] = stream_store.size();
    stream_total[cid] = total;
    stream_psize[cid] = psize;
    loose_status[cid] = status;
    loose_good[cid] = status == ST_GOOD ? 32'(total) : good;
    loose_detail[cid] = detail;
    next_seq[cid] = 0;
    status_seen[cid] = 0;
    if (strict)
      strict_cids[port].push_back(cid);
    if (loose) begin
      foreach (out_stream[i]) stream_store.push_back(out_stream[i]);
      loose_open++;
    end

    // expected frames, only those inside passed blocks on a failure
    if (!loose)
    frame_count = 0;
    for (int offset = 0; offset < (loose ? 0 : total); offset += psize) begin
      byte unsigned frame[$];
      int length = (total - offset > psize) ? psize : total - offset;
      if (status != ST_GOOD && offset + length > int'(good))
        break;
      push_header(port, initiator, 8'h12, (offset + length == total) ? 8'h01 : 8'h00, cid,
                  length, frame);
      push_word32(offset, frame);
      frame.push_back(8'(length >> 8));
      frame.push_back(8'(length));
      frame.push_back(8'(frame_count >> 8));
      frame.push_back(8'(frame_count));
      repeat (6) frame.push_back(8'h00);
      for (int i = 0; i < length; i++) frame.push_back(out_stream[offset + i]);
      foreach (frame[i]) expect_bytes[port].push_back(frame[i]);
      expect_len[port].push_back(frame.size());
      frame_count++;
    end
    if (!loose) begin
      byte unsigned frame[$];
      status_bytes(port, initiator, cid, status, status == ST_GOOD ? 32'(total) : good,
                   detail, frame);
      foreach (frame[i]) expect_bytes[port].push_back(frame[i]);
      expect_len[port].push_back(frame.size());
    end
    if (report_want.valid && status inside {ST_REF_TAG, ST_APP_TAG} && !loose)
      expect_report[port].push_back(report_want);
    if (status != ST_GOOD && !loose)
      expect_log[port].push_back('{port: 3'(port), status: status, cid: cid, good_bytes: good,
                                   detail: detail});
    expect_closed[port]++;
    if (status == ST_GUARD && !loose) expect_guard[port]++;
    if (status == ST_APP_TAG && !loose) expect_app[port]++;
    if (status == ST_REF_TAG && !loose) expect_ref[port]++;

    commands[port].push_back('{desc: '{initiator_mac: initiator, cid: cid, pi_mode: mode,
                                       block_4k: block_4k, lba: lba,
                                       block_count: 16'(blocks), app_tag: app_tag,
                                       app_mask: app_mask, volume: volume},
                               id: command_id});
    command_id++;
  endtask

  typedef struct {
    int       port;
    pi_mode_e mode;
    bit       block_4k;
    int       blocks;
    int       fault;
    int       fault_block;
    int       retry_chunk;
  } spec_t;

  spec_t specs[$];

  function automatic void want(int port, pi_mode_e mode, bit block_4k, int blocks, int fault,
                               int fault_block, int retry_chunk);
    specs.push_back('{port, mode, block_4k, blocks, fault, fault_block, retry_chunk});
  endfunction

  // request engine model
  function automatic void load_chunk(int port);
    chunk_t chunk = chunks[port][0];
    for (int w = 0; w < chunk.words; w++) begin
      int host_word = chunk.base + chunk.word + w;
      logic [71:0] code = ecc_code(host_mem[port * HOST_WORDS + host_word]);
      foreach (bad_word[port][i])
        if (bad_word[port][i] == host_word)
          code = code ^ ((bad_bits[port][i] == 2) ? 72'h0000_0000_0000_0A00_00 : 72'h1000);
      slice_ram[port][int'(chunk.slot) * 40 + w] = code;
    end
  endfunction

  int loaded [4];
  logic link_seen = 1'b1;

  // at link loss every chunk behind the head turns into one void chunk per command
  function automatic void void_behind_head(int p);
    chunk_t kept[$];
    chunk_t merged;
    int     last_cmd = -1;
    if (chunks[p].size() == 0)
      return;
    kept.push_back(chunks[p].pop_front());
    while (chunks[p].size() != 0) begin
      chunk_t chunk = chunks[p].pop_front();
      if (chunk.cmd != last_cmd) begin
        merged = chunk;
        merged.last = 1'b1;
        merged.void_chunk = 1'b1;
        merged.status = ST_PATH_DOWN;
        kept.push_back(merged);
        last_cmd = chunk.cmd;
      end
    end
    chunks[p] = kept;
  endfunction

  always @(posedge clk) begin
    link_seen <= link_up;
    for (int p = 0; p < 4; p++) begin
      if (link_seen && !link_up)
        void_behind_head(p);
      // a pop must meet a valid head, so the engine may not pop again in the
      // cycle after a pop, while head_valid still shows the popped chunk
      if (head_pop[p] && !head_valid[p]) begin
        $display("%0d: port %0d head_pop without a head", cycle, p);
        errors++;
      end
      if (head_valid[p] && head_pop[p]) begin
        void'(chunks[p].pop_front());
        loaded[p] <= 0;
        head_delay[p] = $urandom_range(0, head_delay_max);
      end
      if (desc_valid[p] && desc_pop[p]) begin
        if (!(head_valid[p] && head_pop[p] && head[p].last)) begin
          $display("%0d: port %0d desc_pop without the last chunk", cycle, p);
          errors++;
        end
        void'(commands[p].pop_front());
      end

      // abort voids the rest of the oldest command, with or without the head, and has no
      // effect in the cycle of the desc_pop that ends the command
      if (abort_req[p] && !(desc_valid[p] && desc_pop[p]) && commands[p].size() != 0) begin
        int     id;
        chunk_t merged;
        chunk_t keep[$];
        bit     keep_head;
        id = commands[p][0].id;
        keep_head = abort_style[0] && chunks[p].size() != 0 && !(head_valid[p] && head_pop[p]);
        keep.delete();
        abort_style++;
        while (chunks[p].size() != 0 && chunks[p][0].cmd == id)
          keep.push_back(chunks[p].pop_front());
        if (keep.size() != 0) begin
          merged = keep[keep.size() - 1];
          merged.first = 1'b0;
          merged.last = 1'b1;
          merged.void_chunk = 1'b1;
          merged.status = ST_GOOD;
          if (keep_head && keep[0].last)
            chunks[p].push_front(keep[0]);
          else begin
            chunks[p].push_front(merged);
            if (keep_head)
              chunks[p].push_front(keep[0]);
          end
        end
      end

      if (chunks[p].size() != 0 && loaded[p] == 0) begin
        load_chunk(p);
        loaded[p] <= 1;
      end
      if (head_delay[p] > 0)
        head_delay[p]--;
    end
  end

  always_comb
    for (int p = 0; p < 4; p++) begin
      head_valid[p] = chunks[p].size() != 0 && loaded[p] != 0 &&
                      (head_delay[p] == 0 || chunks[p][0].void_chunk);
      head[p] = '0;
      if (chunks[p].size() != 0)
        head[p] = '{slot: chunks[p][0].slot, words: 6'(chunks[p][0].words),
                    first: chunks[p][0].first, last: chunks[p][0].last,
                    void_chunk: chunks[p][0].void_chunk, status: chunks[p][0].status};
      desc_valid[p] = commands[p].size() != 0;
      desc[p] = commands[p].size() != 0 ? commands[p][0].desc : '0;
    end

  // reorder slices, latency 2
  logic [3:0]  read_1;
  logic [11:0] addr_1;
  logic [71:0] data_1 [4];

  always @(posedge clk) begin
    read_1 <= rd_en;
    addr_1 <= raddr;
    for (int p = 0; p < 4; p++) begin
      if (rd_en[p])
        data_1[p] <= slice_ram[p][raddr];
      if (read_1[p])
        rd_data[p] <= data_1[p];
    end
  end

  // rejects and error log
  always_comb
    for (int p = 0; p < 4; p++) begin
      reject_valid[p] = reject_queue[p].size() != 0;
      reject[p] = reject_queue[p].size() != 0 ? reject_queue[p][0] : '0;
      errlog_ready[p] = cycle % 3 != 0 &&
                        !(strict && cycle >= link_drop_at - 1500 && cycle < link_drop_at + 50);
    end

  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      if (reject_valid[p] && reject_ready[p])
        void'(reject_queue[p].pop_front());
      if (errlog_valid[p] && errlog_ready[p]) begin
        if (loose) ;
        else if (expect_log[p].size() == 0) begin
          $display("%0d: port %0d unexpected error log entry", cycle, p);
          errors++;
        end else begin
          errlog_t want;
          want = expect_log[p].pop_front();
          if (errlog[p] != want && !loose) begin
            $display("%0d: port %0d error log %h, expected %h", cycle, p, errlog[p], want);
            errors++;
          end
        end
      end
      if (cmd_closed[p]) seen_closed[p]++;
      if (guard_error[p]) seen_guard[p]++;
      if (app_tag_error[p]) seen_app[p]++;
      if (ref_tag_error[p]) seen_ref[p]++;
    end

  // mac model: reads committed frames, checks them in order
  logic [63:0] ring [4][1024];
  int          mac_busy [4];
  int          mac_bytes_per_cycle = 8;
  int          sent_frames [4];

  function automatic int distance(logic [10:0] a, logic [10:0] b);
    return int'(11'(a - b));
  endfunction

  task automatic check_loose(int p, byte unsigned got[$]);
    int          cid = {got[16], got[17]};
    int          length = got.size() - 32;
    logic [31:0] word0 = {got[18], got[19], got[20], got[21]};
    logic [31:0] word1 = {got[22], got[23], got[24], got[25]};
    if (reject_len[p].size() != 0 && got.size() == reject_len[p][0] &&
        cid == {reject_bytes[p][16], reject_bytes[p][17]}) begin
      if (strict && frame_began[p] > react_cycle && open_left[p] != 0) begin
        $display("%0d: port %0d rejection %h ahead of %0d open commands", cycle, p, cid,
                 open_left[p]);
        errors++;
      end
      for (int k = 0; k < got.size(); k++)
        if (got[k] != reject_bytes[p][k]) begin
          $display("%0d: port %0d rejection %h byte %0d wrong", cycle, p, cid, k);
          errors++;
          break;
        end
      repeat (got.size()) void'(reject_bytes[p].pop_front());
      void'(reject_len[p].pop_front());
      checked_frames++;
      return;
    end
    if (open_at_loss.exists(cid) && frame_began[p] > react_cycle) begin
      if (got[14] == 8'h12) begin
        $display("%0d: port %0d data frame of command %0d after the loss", cycle, p, cid);
        errors++;
      end else if (got[18] != ST_PATH_DOWN) begin
        $display("%0d: port %0d command %0d ends %0d after the loss", cycle, p, cid, got[18]);
        errors++;
      end
    end
    if (open_at_loss.exists(cid) && got[14] == 8'h13) begin
      open_at_loss.delete(cid);
      open_left[p]--;
      if (open_left[p] == 0)
        loss_span[p] = cycle - loss_cycle;
    end
    if (!stream_base.exists(cid)) begin
      $display("%0d: port %0d frame of unknown command %0d", cycle, p, cid);
      errors++;
      return;
    end
    checked_frames++;
    if (got[14] == 8'h12) begin
      int offset = word0;
      int size = (stream_total[cid] - offset > stream_psize[cid]) ? stream_psize[cid]
                                                                : stream_total[cid] - offset;
      if (status_seen[cid] != 0 || {got[24], got[25]} != 16'(next_seq[cid]) ||
          offset != next_seq[cid] * stream_psize[cid] || length != size ||
          {got[22], got[23]} != 16'(size)) begin
        $display("%0d: port %0d command %0d data frame %0d out of place", cycle, p, cid,
                 {got[24], got[25]});
        errors++;
        return;
      end
      for (int k = 0; k < length; k++)
        if (got[32 + k] != stream_store[stream_base[cid] + offset + k]) begin
          $display("%0d: port %0d command %0d payload byte %0d wrong", cycle, p, cid, k);
          errors++;
          return;
        end
      next_seq[cid]++;
    end else begin
      status_e     status = status_e'(got[18]);
      logic [31:0] good = {got[20], got[21], got[22], got[23]};
      logic [31:0] detail = {got[24], got[25], got[26], got[27]};
      status_seen[cid]++;
      loose_count[status[3:0]]++;
      if (status_seen[cid] > 1) begin
        $display("%0d: port %0d command %0d has a second status", cycle, p, cid);
        errors++;
      end else
        loose_open--;
      if (status inside {ST_PATH_DOWN, ST_ABORTED}) begin
        if (good != 0 || detail != 0) begin
          $display("%0d: port %0d command %0d %0d with good bytes %0d", cycle, p, cid, status,
                   good);
          errors++;
        end
      end else if (status != loose_status[cid] || good != loose_good[cid] ||
                   detail != loose_detail[cid]) begin
        $display("%0d: port %0d command %0d status %0d good %0d, expected %0d good %0d",
                 cycle, p, cid, status, good, loose_status[cid], loose_good[cid]);
        errors++;
      end else if (status == ST_GOOD &&
                   next_seq[cid] * stream_psize[cid] < stream_total[cid]) begin
        $display("%0d: port %0d command %0d good after %0d frames", cycle, p, cid,
                 next_seq[cid]);
        errors++;
      end
    end
  endtask

  task automatic check_frame(int p, int length, int start);
    byte unsigned got[$];
    for (int k = 0; k < length; k++) begin
      logic [63:0] word;
      word = ring[p][(start + 1 + k / 8) % 1024];
      got.push_back(8'(word >> (8 * (k % 8))));
    end
    sent_frames[p]++;

    if (loose) begin
      check_loose(p, got);
      return;
    end

    // rejects may come between any two commands
    if (reject_len[p].size() != 0 && length == reject_len[p][0]) begin
      bit same = 1;
      for (int k = 0; k < length; k++)
        if (got[k] != reject_bytes[p][k]) same = 0;
      if (same) begin
        repeat (length) void'(reject_bytes[p].pop_front());
        void'(reject_len[p].pop_front());
        checked_frames++;
        return;
      end
    end

    if (expect_len[p].size() == 0) begin
      $display("%0d: port %0d unexpected frame of %0d bytes", cycle, p, length);
      errors++;
      return;
    end
    if (expect_len[p][0] != length) begin
      $display("%0d: port %0d frame length %0d, expected %0d", cycle, p, length,
               expect_len[p][0]);
      errors++;
    end
    for (int k = 0; k < expect_len[p][0]; k++) begin
      if (k < length && got[k] != expect_bytes[p][k]) begin
        $display("%0d: port %0d frame byte %0d is %02h, expected %02h", cycle, p, k, got[k],
                 expect_bytes[p][k]);
        errors++;
        break;
      end
    end
    repeat (expect_len[p][0]) void'(expect_bytes[p].pop_front());
    void'(expect_len[p].pop_front());
    checked_frames++;
  endtask

  // frames counted by the framer against frames sent or dropped by the mac
  int frames_counted [4] = '{default: 0};
  int frames_sent    [4] = '{default: 0};
  int frames_dropped [4] = '{default: 0};

  function automatic int records_between(int p, logic [10:0] from, logic [10:0] to);
    int count = 0;
    while (from != to && count < 1024) begin
      from = from + 11'(1 + (int'(ring[p][from[9:0]][10:0]) + 7) / 8);
      count++;
    end
    return count;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_mac
    int          frame_start;
    int          frame_length;
    logic [10:0] consumed = '0;
    logic        ack = 1'b0;
    logic [10:0] commit_seen = '0;
    assign txb_consumed[p] = consumed;
    assign txb_flush_ack[p] = ack;
    assign txb_tx_reset[p] = rst || tx_reset_force[p];

    always @(posedge clk) begin
      if (txb_we[p]) begin
        int ahead;
        int committed;
        ahead = distance({1'b0, txb_waddr[p]}, consumed[9:0]) % 1024;
        committed = distance(commit_seen, consumed);
        if (ahead < committed || committed >= 1024) begin
          $display("%0d: port %0d write at %0d into committed words", cycle, p, txb_waddr[p]);
          errors++;
        end
        ring[p][txb_waddr[p]] = txb_wdata[p];
      end

      commit_seen <= txb_commit[p];
      tx_reset_seen[p] <= tx_reset_force[p];

      frames_counted[p] += int'(data_frame[p]) + int'(status_frame[p]);

      // a tx reset loses the frame on the wire and the ring
      if (tx_reset_force[p]) begin
        if (!tx_reset_seen[p])
          frames_dropped[p] += records_between(p, consumed, commit_seen);
        mac_busy[p] = 0;
        consumed <= '0;
        commit_seen <= '0;
        ack <= 1'b0;
      end else if (mac_busy[p] > 0) begin
        mac_busy[p]--;
        if (mac_busy[p] == 0) begin
          check_frame(p, frame_length, frame_start);
          frames_sent[p]++;
          consumed <= consumed + 11'(1 + (frame_length + 7) / 8);
        end
      end else if (txb_flush_req[p]) begin
        if (!ack) flushes++;
        ack <= 1'b1;
      end else if (ack) begin
        frames_dropped[p] += records_between(p, consumed, txb_commit[p]);
        consumed <= txb_commit[p];
        ack <= 1'b0;
      end else if (consumed != txb_commit[p] && !rst) begin
        frame_start  = int'(consumed[9:0]);
        frame_length = int'(ring[p][frame_start][10:0]);
        if (frame_length < 32 || frame_length > 1514 || ring[p][frame_start][63:11] != 0) begin
          $display("%0d: port %0d bad descriptor %h", cycle, p, ring[p][frame_start]);
          errors++;
          frame_length = 32;
        end
        frame_began[p] = cycle;
        // 87.5 MHz core cycles for preamble, padded frame, FCS and gap at 8 ns a byte
        if (mac_real)
          mac_busy[p] = ((frame_length < 60 ? 60 : frame_length) + 24) * 8000 / 11428 + 1;
        else
          mac_busy[p] = 1 + (frame_length + 20) / mac_bytes_per_cycle;
      end
    end
  end

  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      if (u_engine.write_valid && u_engine.write_entry.kind == ENTRY_END &&
          u_engine.write_entry.port == 2'(p))
        ends_written[p]++;
      if (op_valid[p] && op_ready[p] && op.kind == OP_START)
        starts_taken[p]++;
    end

  // tag reports, each beside its counter pulse
  always @(posedge clk)
    if (!rst) begin
      for (int p = 0; p < 4; p++)
        if ((ref_tag_error[p] || app_tag_error[p]) &&
            !(report.valid && report.port == {1'b1, 2'(p)} &&
              report.kind == (ref_tag_error[p] ? 2'd1 : 2'd2))) begin
          $display("%0d: port %0d tag error pulse without its report", cycle, p);
          errors++;
        end
      if (report.valid) begin
        int p;
        p = int'(report.port[1:0]);
        if (!report.port[2] || !(ref_tag_error[p] || app_tag_error[p])) begin
          $display("%0d: report %h without a tag error pulse of global port %0d", cycle, report,
                   report.port);
          errors++;
        end else if (loose) ;
        else if (expect_report[p].size() == 0) begin
          $display("%0d: port %0d unexpected tag report %h", cycle, p, report);
          errors++;
        end else begin
          tag_report_t want;
          want = expect_report[p].pop_front();
          if (report != want) begin
            $display("%0d: port %0d tag report %h, expected %h", cycle, p, report, want);
            errors++;
          end
          reports_checked++;
        end
      end
    end

  // offset writes, one strobe a cycle from a queue or at a set cycle
  typedef struct {
    int          volume;
    logic [31:0] value;
  } offset_entry_t;

  offset_entry_t offset_queue [$];

  task automatic write_offset(int volume, logic [31:0] value);
    offset_queue.push_back('{volume, value});
    while (offset_queue.size() != 0)
      @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // A strobe on the bus in cycle n is in the engine's copy for a read in cycle n + 2. A
  // strobe in a cycle of the power-on reset is dropped, so its entry keeps the model's value.
  logic        offset_strobe_1 = 1'b0;
  logic        offset_strobe_2 = 1'b0;
  logic        offset_dropped_1 = 1'b0;
  logic        offset_dropped_2 = 1'b0;
  logic [4:0]  offset_index_1;
  logic [4:0]  offset_index_2;
  logic [31:0] offset_data_1;
  logic [31:0] offset_data_2;
  int          offsets_checked = 0;
  int          offsets_dropped = 0;

  always @(posedge clk) begin
    offset_strobe_1  <= offset_write;
    offset_dropped_1 <= por;
    offset_index_1   <= offset_index;
    offset_data_1    <= offset_data;
    offset_strobe_2  <= offset_strobe_1;
    offset_dropped_2 <= offset_dropped_1;
    offset_index_2   <= offset_index_1;
    offset_data_2    <= offset_data_1;
    if (offset_strobe_2 && offset_dropped_2) begin
      offsets_dropped++;
      if (u_engine.offset_ram[offset_index_2] !== offset_model[offset_index_2]) begin
        $display("%0d: offset %0d is %h after a write of %h in the power-on reset", cycle,
                 offset_index_2, u_engine.offset_ram[offset_index_2], offset_data_2);
        errors++;
      end
    end else if (offset_strobe_2) begin
      offsets_checked++;
      if (u_engine.offset_ram[offset_index_2] !== offset_data_2) begin
        $display("%0d: offset %0d is %h two cycles after its write of %h", cycle, offset_index_2,
                 u_engine.offset_ram[offset_index_2], offset_data_2);
        errors++;
      end
    end
  end

  // The offset of a command is read from the table a fixed number of cycles after the
  // engine loads the command's first chunk (LOAD_TO_READ). Each table read must meet a
  // load of the same port.
  localparam int LOAD_TO_READ = 11;

  int load_cycle [4] = '{default: -1};
  int offset_reads = 0;

  always @(posedge clk)
    if (!rst) begin
      if (u_engine.state == 3'd1 && head[u_engine.cur_port].first)
        load_cycle[u_engine.cur_port] = cycle;
      if (u_engine.r_offset_load) begin
        int p;
        p = int'(u_engine.r_port);
        offset_reads++;
        if (load_cycle[p] < 0 || cycle - 1 - load_cycle[p] != LOAD_TO_READ) begin
          $display("%0d: port %0d offset read %0d cycles after its load", cycle, p,
                   cycle - 1 - load_cycle[p]);
          errors++;
        end
        load_cycle[p] = -1;
      end
    end

  // An offset write that lands right beside a command's read: a strobe two cycles ahead
  // of the read gives the new offset, one cycle ahead the old one.
  int          boundary_port = -1;
  int          boundary_lead = 0;
  logic [31:0] boundary_value;
  int          boundary_volume;
  int          boundary_at = -1;

  always @(posedge clk)
    if (boundary_port >= 0 && u_engine.state == 3'd1 &&
        u_engine.cur_port == 2'(boundary_port) && head[boundary_port].first) begin
      boundary_at = cycle + LOAD_TO_READ - boundary_lead;
      boundary_port = -1;
    end

  always @(posedge clk) begin
    offset_write <= 1'b0;
    if (boundary_at >= 0 && cycle + 1 == boundary_at) begin
      offset_write <= 1'b1;
      offset_index <= 5'(boundary_volume);
      offset_data  <= boundary_value;
      offset_model[boundary_volume] = boundary_value;
      boundary_at = -1;
    end else if (offset_queue.size() != 0) begin
      offset_entry_t entry;
      entry = offset_queue.pop_front();
      offset_write <= 1'b1;
      offset_index <= 5'(entry.volume);
      offset_data  <= entry.value;
      if (!por)
        offset_model[entry.volume] = entry.value;
    end
  end

  // reports of one engine are at least two cycles apart
  int report_last = -100;
  int report_gap = 1 << 30;

  always @(posedge clk)
    if (!rst && report.valid) begin
      if (cycle - report_last < report_gap)
        report_gap = cycle - report_last;
      if (cycle - report_last < 2) begin
        $display("%0d: tag reports %0d cycle apart", cycle, cycle - report_last);
        errors++;
      end
      report_last = cycle;
    end

  // engine output stream checks
  always @(posedge clk)
    if (!rst && entry_valid && entry_ready && entry.kind == ENTRY_END && entry.info > 4'd9) begin
      $display("%0d: bad status %0d", cycle, entry.info);
      errors++;
    end

  // the output FIFO never fills, which its RAM mapping relies on
  always @(posedge clk)
    if (!rst && u_engine.write_valid && 10'(u_engine.write_ptr - u_engine.read_ptr) >= 10'd512) begin
      $display("%0d: engine output FIFO overflow", cycle);
      errors++;
    end

  // scenarios
  int link_drop_at = -1;
  int guard_before [4];
  int app_before [4];
  int ref_before [4];
  int loss_delays[4] = '{3000, 7000, 12000, 20000};
  int tx_reset_at = -1;
  int strict_delays[6] = '{600, 1100, 1700, 2300, 3100, 4000};

  always @(posedge clk) begin
    if (cycle == link_drop_at) link_up <= 1'b0;
    if (cycle == link_drop_at + link_down_cycles) link_up <= 1'b1;
    if (strict && cycle == link_drop_at) begin
      loss_cycle = cycle;
      react_cycle = cycle + 1;
      for (int p = 0; p < 4; p++) begin
        open_left[p] = 0;
        loss_span[p] = 0;
        foreach (strict_cids[p][i])
          if (status_seen[strict_cids[p][i]] == 0) begin
            open_at_loss[strict_cids[p][i]] = 1;
            open_left[p]++;
          end
        strict_cids[p].delete();
        if (ends_written[p] > starts_taken[p]) begin
          whole_behind += ends_written[p] - starts_taken[p];
          $display("  port %0d: %0d whole commands past the engine at the loss", p,
                   ends_written[p] - starts_taken[p]);
        end
        for (int i = 0; i < reject_hold; i++)
          add_reject(p, 16'hF000 + 16'(p * 16 + i), ST_PATH_DOWN);
      end
    end
    if (cycle == tx_reset_at) tx_reset_force[1] <= 1'b1;
    if (cycle == tx_reset_at + 40) tx_reset_force[1] <= 1'b0;
  end

  int payload_sizes[3] = '{1482, 256, 257};

  function automatic bit drained();
    if (loose_open != 0)
      return 0;
    for (int p = 0; p < 4; p++)
      if (chunks[p].size() != 0 || commands[p].size() != 0 || expect_len[p].size() != 0 ||
          reject_len[p].size() != 0 || mac_busy[p] != 0 || txb_consumed[p] != txb_commit[p] ||
          seen_closed[p] != expect_closed[p])
        return 0;
    return 1;
  endfunction

  task automatic run_phase(string name);
    int start = cycle;
    while (specs.size() != 0) begin
      spec_t spec = specs.pop_front();
      add_command(spec.port, spec.mode, spec.block_4k, spec.blocks, spec.fault, spec.fault_block,
                  spec.retry_chunk);
    end
    while (!drained() && cycle - start < 2000000)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (!drained()) begin
      $display("phase %s timed out", name);
      $display("  engine busy %b ended %b pop_due %b state %0d", u_engine.busy, u_engine.ended,
               u_engine.pop_due, u_engine.state);
      for (int p = 0; p < 4; p++)
        if (commands[p].size() != 0)
          $display("  port %0d oldest command %0d cid %0d", p, commands[p][0].id,
                   commands[p][0].desc.cid);
      for (int p = 0; p < 4; p++)
        $display("  port %0d chunks %0d commands %0d frames left %0d closed %0d/%0d", p,
                 chunks[p].size(), commands[p].size(), expect_len[p].size(), seen_closed[p],
                 expect_closed[p]);
      errors++;
    end
    for (int p = 0; p < 4; p++)
      if (frames_counted[p] != frames_sent[p] + frames_dropped[p]) begin
        $display("  port %0d counted %0d frames, %0d sent and %0d dropped", p, frames_counted[p],
                 frames_sent[p], frames_dropped[p]);
        errors++;
      end
    $display("phase %-28s %7d cycles, %0d frames checked, %0d errors", name, cycle - start,
             checked_frames, errors);
    if (strict) begin
      for (int p = 0; p < 4; p++) begin
        if (open_left[p] != 0) begin
          $display("  port %0d: %0d commands open at the loss without a status", p,
                   open_left[p]);
          errors++;
        end
        if (loss_span[p] > worst_span)
          worst_span = loss_span[p];
      end
      $display("  last PATH_DOWN sent after %0d %0d %0d %0d cycles", loss_span[0], loss_span[1],
               loss_span[2], loss_span[3]);
    end
    if (loose) begin
      $display("  statuses good %0d guard %0d path down %0d aborted %0d, flushes %0d, resent %0d",
               loose_count[0], loose_count[1], loose_count[6], loose_count[9], flushes, resends);
      loose_count = '{default: 0};
      flushes = 0;
      resends = 0;
    end
  endtask

  // each tag check failing in the first, the last and a split block
  task automatic fault_matrix(bit block_4k, int blocks);
    int port = 0;
    for (int m = 1; m <= 2; m++)
      for (int f = FAULT_GUARD; f <= FAULT_REF; f++)
        for (int where = 0; where < 3; where++) begin
          int b = (where == 0) ? 0 : (where == 1) ? blocks - 1 : blocks / 2;
          want(port, pi_mode_e'(m), block_4k, blocks, f, b, 0);
          port = (port + 1) % 4;
        end
  endtask

  initial begin
    logic [15:0] check = 16'h0000;
    string text = "123456789";

    for (int p = 0; p < 4; p++) begin
      port_mac[p] = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'(p + 1)};
      tx_reset_force[p] = 1'b0;
    end
    payload_size = 11'd1482;

    // reference crc self-test
    for (int i = 0; i < text.len(); i++)
      check = crc_byte(check, text[i]);
    if (check != 16'hD0DB) begin
      $display("reference crc check value %h, expected d0db", check);
      $fatal(1, "FAIL");
    end
    $display("reference crc check value %h", check);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    por <= 1'b0;
    repeat (5) @(posedge clk);

    // every mode and block size, several payload sizes
    foreach (payload_sizes[s]) begin
      payload_size = 11'(payload_sizes[s]);
      for (int m = 0; m < 3; m++)
        for (int k = 0; k < 2; k++)
          want((m + k + s) % 4, pi_mode_e'(m), k[0], k ? 2 : 5, FAULT_NONE, 0, 0);
      want(3, PI_PASS, 1'b0, 1, FAULT_NONE, 0, 0);
      want(2, PI_INSERT, 1'b0, 1, FAULT_NONE, 0, 0);
      run_phase($sformatf("good, P %0d", payload_sizes[s]));
    end

    // From here every volume but 0 has an offset, and volumes 1 and 2 wrap past 2^32
    // for almost every LBA. Volume 0 keeps the output of release 1.0.
    for (int v = 1; v < 32; v++)
      write_offset(v, v == 1 ? 32'hFFFF_FFFF : v == 2 ? 32'h8000_0001 : v == 3 ? 32'd1 : $urandom);

    foreach (payload_sizes[s]) begin
      payload_size = 11'(payload_sizes[s]);
      fault_matrix(1'b0, 6);
      run_phase($sformatf("faults 512, P %0d", payload_sizes[s]));
      fault_matrix(1'b1, 3);
      run_phase($sformatf("faults 4096, P %0d", payload_sizes[s]));
    end

    // a last frame made only of bytes left over from the previous frame's word
    payload_size = 11'd259;
    want(0, PI_INSERT, 1'b0, 2, FAULT_NONE, 0, 0);
    want(1, PI_PASS, 1'b0, 2, FAULT_NONE, 0, 0);
    want(2, PI_STRIP, 1'b0, 5, FAULT_NONE, 0, 0);
    want(3, PI_PASS, 1'b1, 1, FAULT_NONE, 0, 0);
    run_phase("short last frame, P 259");

    // ecc, escape, retries, rejects
    payload_size = 11'd700;
    want(0, PI_INSERT, 1'b0, 4, FAULT_ECC, 2, 0);
    want(1, PI_STRIP, 1'b0, 4, FAULT_FIXED, 1, 0);
    want(2, PI_PASS, 1'b1, 2, FAULT_ECC, 1, 0);
    want(3, PI_STRIP, 1'b0, 3, FAULT_ESCAPE, 1, 0);
    want(2, PI_PASS, 1'b0, 3, FAULT_ESCAPE, 1, 0);
    want(2, PI_PASS, 1'b1, 2, FAULT_ESCAPE, 0, 0);
    want(3, PI_PASS, 1'b0, 3, FAULT_ESCAPE_STORED, 1, 0);
    want(0, PI_PASS, 1'b0, 5, FAULT_RETRIES, 0, 5);
    want(1, PI_INSERT, 1'b0, 5, FAULT_RETRIES, 0, 0);
    want(3, PI_PASS, 1'b0, 3, FAULT_ALL, 1, 0);
    want(0, PI_STRIP, 1'b1, 2, FAULT_APP_REF, 1, 0);
    want(1, PI_PASS, 1'b0, 3, FAULT_ECC_ALL, 2, 0);
    add_reject(2, 16'hBEEF, ST_TABLE_FULL);
    add_reject(2, 16'hBEF0, ST_MALFORMED);
    want(2, PI_INSERT, 1'b0, 2, FAULT_NONE, 0, 0);
    run_phase("ecc, escape, retries, rejects");

    // Seventeen 4,096-byte blocks end in a one-word chunk that holds the last PI word. With
    // the heads shown at once every port reaches it in the same round, so the four reports
    // come as close together as the engine allows.
    head_delay_max = 0;
    for (int p = 0; p < 4; p++)
      want(p, p[0] ? PI_PASS : PI_STRIP, 1'b1, 17, p == 2 ? FAULT_APP : FAULT_REF, 16, 0);
    run_phase("one-word chunks, 4 reports");
    head_delay_max = 12;

    // An offset written while a command of its volume is served applies from the next
    // command on. The first command has four 4,096-byte blocks, so every one of its tags
    // is checked after the write, and the second has a reference tag error.
    pin_volume = 9;
    write_offset(9, 32'h1111_0000);
    add_command(0, PI_PASS, 1'b1, 4, FAULT_NONE, 0, 0);
    offset_model[9] = 32'h2222_0000;
    add_command(0, PI_STRIP, 1'b0, 3, FAULT_REF, 2, 0);
    offset_model[9] = 32'h1111_0000;
    pin_volume = -1;
    fork
      begin
        do @(posedge clk); while (!(u_engine.r_offset_load && u_engine.r_port == 2'd0));
        write_offset(9, 32'h2222_0000);
      end
    join_none
    run_phase("offset write in a command");

    // offset writes two cycles and one cycle ahead of a command's table read
    pin_volume = 10;
    write_offset(10, 32'h0000_0100);
    boundary_volume = 10;
    boundary_value = 32'h0000_0200;
    boundary_lead = 2;
    boundary_port = 1;
    offset_model[10] = 32'h0000_0200;
    add_command(1, PI_PASS, 1'b0, 2, FAULT_NONE, 0, 0);
    offset_model[10] = 32'h0000_0100;
    run_phase("offset write 2 cycles ahead");
    boundary_value = 32'h0000_0300;
    boundary_lead = 1;
    boundary_port = 1;
    add_command(1, PI_PASS, 1'b0, 2, FAULT_NONE, 0, 0);
    run_phase("offset write 1 cycle ahead");
    pin_volume = -1;
    if (offset_model[10] != 32'h0000_0300) begin
      $display("the boundary writes were not both made");
      errors++;
    end

    // link loss with full rings, then a tx reset of port 1, both checked per command
    for (int p = 0; p < 4; p++) begin
      guard_before[p] = seen_guard[p];
      app_before[p] = seen_app[p];
      ref_before[p] = seen_ref[p];
    end
    loose = 1;
    mac_bytes_per_cycle = 1;
    payload_size = 11'd600;
    foreach (loss_delays[d]) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 5; i++)
          want(p, pi_mode_e'((i + d) % 3), i[0], i[0] ? 2 : 6,
               (i == 3) ? FAULT_GUARD : FAULT_NONE, 1, 0);
      link_drop_at = cycle + loss_delays[d];
      run_phase($sformatf("link loss after %0d cycles", loss_delays[d]));
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        want(p, pi_mode_e'((i + p) % 3), i[0], i[0] ? 2 : 6, FAULT_NONE, 0, 0);
    tx_reset_at = cycle + 2500;
    run_phase("tx reset of port 1");

    // Single-block commands at the wire's own rate. The error log stalls before the
    // loss, so a framer holds the packetizer at a failed command's end and whole commands
    // wait in the engine's output FIFO when the link drops. The link stays down as long
    // as a first training pass.
    strict = 1;
    mac_real = 1;
    payload_size = 11'd1482;
    link_down_cycles = 4000;
    reject_hold = 3;
    foreach (strict_delays[d]) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 10; i++)
          want(p, PI_PASS, 1'b0, (i % 4 == 0) ? 3 : 1, (i % 3 == 1) ? FAULT_GUARD : FAULT_NONE,
               0, 0);
      link_drop_at = cycle + strict_delays[d];
      run_phase($sformatf("strict link loss after %0d", strict_delays[d]));
    end
    if (whole_behind == 0) begin
      $display("no command was past the engine at a loss");
      errors++;
    end
    $display("worst last PATH_DOWN %0d cycles (%0d ns) after the loss", worst_span,
             worst_span * 11428 / 1000);
    if (worst_span * 11428 / 1000 > 48000) begin
      $display("link-loss bound missed");
      errors++;
    end
    strict = 0;
    mac_real = 0;
    link_down_cycles = 400;
    reject_hold = 0;
    loose = 0;
    mac_bytes_per_cycle = 8;
    for (int p = 0; p < 4; p++) begin
      seen_guard[p] = guard_before[p];
      seen_app[p] = app_before[p];
      seen_ref[p] = ref_before[p];
    end

    // slow mac so the rings fill and the engine waits on ring space
    mac_bytes_per_cycle = 1;
    payload_size = 11'd257;
    for (int p = 0; p < 4; p++) begin
      want(p, PI_PASS, 1'b1, 3, FAULT_NONE, 0, 0);
      want(p, PI_STRIP, 1'b0, 8, FAULT_GUARD, 6, 0);
      want(p, PI_INSERT, 1'b1, 2, FAULT_NONE, 0, 0);
    end
    run_phase("slow mac, P 257");
    mac_bytes_per_cycle = 8;

    // A write during a core soft reset reaches the copy, and one during a power-on reset
    // is dropped. The soft reset keeps every offset. Both resets reach the engine alone,
    // which is idle, so the rest of the bench needs no reset.
    engine_reset <= 1'b1;
    repeat (3) @(posedge clk);
    write_offset(4, 32'h7FFF_FFF0);
    engine_reset <= 1'b0;
    repeat (5) @(posedge clk);
    por <= 1'b1;
    engine_reset <= 1'b1;
    repeat (3) @(posedge clk);
    write_offset(4, 32'h0000_0040);
    por <= 1'b0;
    engine_reset <= 1'b0;
    repeat (5) @(posedge clk);
    payload_size = 11'd1482;
    for (int p = 0; p < 4; p++) begin
      want(p, PI_PASS, p[0], 3, p < 2 ? FAULT_NONE : FAULT_REF, 1, 0);
      want(p, PI_STRIP, 1'b0, 2, FAULT_NONE, 0, 0);
    end
    pin_volume = 4;
    run_phase("resets, volume 4");
    pin_volume = -1;
    for (int p = 0; p < 4; p++)
      want(p, pi_mode_e'(p % 3), 1'b0, 4, p == 3 ? FAULT_APP : FAULT_NONE, 2, 0);
    run_phase("resets, every volume");
    if (offsets_dropped != 1) begin
      $display("%0d offset writes dropped in the power-on reset, expected 1", offsets_dropped);
      errors++;
    end

    for (int p = 0; p < 4; p++) begin
      if (seen_closed[p] != expect_closed[p]) begin
        $display("port %0d cmd_closed %0d, expected %0d", p, seen_closed[p], expect_closed[p]);
        errors++;
      end
      if (seen_guard[p] != expect_guard[p] || seen_app[p] != expect_app[p] ||
          seen_ref[p] != expect_ref[p]) begin
        $display("port %0d tag error counts %0d %0d %0d, expected %0d %0d %0d", p,
                 seen_guard[p], seen_app[p], seen_ref[p], expect_guard[p], expect_app[p],
                 expect_ref[p]);
        errors++;
      end
      if (expect_log[p].size() != 0) begin
        $display("port %0d: %0d error log entries missing", p, expect_log[p].size());
        errors++;
      end
      if (expect_report[p].size() != 0) begin
        $display("port %0d: %0d tag reports missing", p, expect_report[p].size());
        errors++;
      end
    end

    $display("packetizer held for ring space in %0d cycles", space_holds);
    $display("%0d tag reports and %0d offset writes checked", reports_checked, offsets_checked);
    $display("%0d offset reads, each %0d cycles after its load, reports at least %0d cycles apart",
             offset_reads, LOAD_TO_READ, report_gap);
    if (reports_checked == 0 || offsets_checked == 0 || offset_reads == 0)
      errors++;
    if (errors != 0 || checked_frames == 0) begin
      $display("FAIL: %0d errors, %0d frames checked", errors, checked_frames);
      $fatal(1, "FAIL");
    end
    $display("PASS: %0d frames checked", checked_frames);
    $finish;
  end

endmodule
