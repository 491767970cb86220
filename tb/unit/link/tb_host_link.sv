`timescale 1ns/1ps

module tb_host_link;
  import rrs_pkg::*;

  localparam realtime BIT = 1.667;
  localparam realtime CORE_HALF = 5.714;
  localparam int REQUESTS = 24;
  localparam int CLOCK_STOPS = 6;

  // clocks and resets
  logic clk_core = 1'b0;
  logic eclk_link_tx = 1'b0;
  logic rst_core = 1'b1;
  logic rst_link_rx = 1'b1;
  logic rst_link_tx = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(BIT) eclk_link_tx = ~eclk_link_tx;

  // pins
  logic        link_rx_clk = 1'b0;
  logic        link_rx_frame;
  logic [15:0] link_rx_data;
  logic        link_tx_clk;
  logic        link_tx_frame;
  logic [3:0]  link_tx_data;
  logic        clk_link_rx;
  logic        clk_link_tx;

  // core side
  logic         issue_valid = 1'b0;
  issue_t       issue;
  logic         issue_ready;
  logic         event_valid;
  piece_event_t event_data;
  logic         event_ready = 1'b0;
  logic [1:0]   epoch = 2'd1;
  logic         link_up;
  logic         retrain = 1'b0;
  logic         link_rx_reset_req;
  link_stats_t  link_stats;
  logic [7:0]       ro_we;
  logic [1:0][11:0] ro_waddr;
  logic [1:0][71:0] ro_wdata;

  host_link dut (.*);

  // reorder slices behind the write bus, as in the top level
  logic [7:0]       rd_en = '0;
  logic [11:0]      raddr = '0;
  logic [71:0]      rd_data [8];

  // RAM write ports of the slices, after their own bus register
  logic [7:0]       ram_we;
  logic [11:0]      ram_waddr [8];
  logic [71:0]      ram_wdata [8];

  for (genvar p = 0; p < 8; p++) begin : g_slice
    reorder_slice slice (
      .clk_link_rx (clk_link_rx),
      .we          (ro_we[p]),
      .waddr       (ro_waddr[p / 4]),
      .wdata       (ro_wdata[p / 4]),
      .clk_core    (clk_core),
      .rd_en       (rd_en[p]),
      .raddr       (raddr),
      .rd_data     (rd_data[p])
    );

    // the slice writes through one enable, address and data register per RAM pair
    logic [4:0]  pair_enable;
    logic [8:0]  pair_address [5];
    logic [71:0] pair_data [5];

    assign pair_enable     = {slice.g_pair[4].pair_enable, slice.g_pair[3].pair_enable,
                              slice.g_pair[2].pair_enable, slice.g_pair[1].pair_enable,
                              slice.g_pair[0].pair_enable};
    assign pair_address[0] = slice.g_pair[0].pair_address;
    assign pair_address[1] = slice.g_pair[1].pair_address;
    assign pair_address[2] = slice.g_pair[2].pair_address;
    assign pair_address[3] = slice.g_pair[3].pair_address;
    assign pair_address[4] = slice.g_pair[4].pair_address;
    assign pair_data[0]    = slice.g_pair[0].pair_write_data;
    assign pair_data[1]    = slice.g_pair[1].pair_write_data;
    assign pair_data[2]    = slice.g_pair[2].pair_write_data;
    assign pair_data[3]    = slice.g_pair[3].pair_write_data;
    assign pair_data[4]    = slice.g_pair[4].pair_write_data;

    always_comb begin
      ram_we[p]    = |pair_enable;
      ram_waddr[p] = '0;
      ram_wdata[p] = '0;
      for (int k = 0; k < 5; k++)
        if (pair_enable[k]) begin
          ram_waddr[p] = {3'(k), pair_address[k]};
          ram_wdata[p] = pair_data[k];
        end
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // independent reference checks, bit-serial over bytes
  function automatic logic [15:0] ref_crc16(input logic [127:0] bits, input int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      logic top = crc[15] ^ bits[i];
      crc = crc << 1;
      if (top) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] ref_crc32(input logic [63:0] words [$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[w])
      for (int b = 0; b < 8; b++) begin
        logic [7:0] octet = words[w][8*b +: 8];
        for (int k = 0; k < 8; k++) begin
          logic low = crc[0] ^ octet[k];
          crc = crc >> 1;
          if (low) crc ^= 32'hEDB88320;
        end
      end
    return ~crc;
  endfunction

  function automatic logic [63:0] payload_word(input logic [8:0] tag, input logic [2:0] gen,
                                               input int index);
    logic [63:0] value;
    value = {7'd0, tag, 5'd0, gen, 8'(index), 32'h0};
    value[31:0] = 32'(tag) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA6B ^ {29'd0, gen};
    return value;
  endfunction

  // reset controller model
  logic rx_clock_running = 1'b1;
  int   rx_stop_hold_ns = 2000;

  initial begin
    #(200);
    @(posedge clk_core) rst_core <= 1'b0;
  end

  initial begin
    #(500);
    wait (clk_link_tx === 1'b0 || clk_link_tx === 1'b1);
    #(2000);
    @(posedge clk_link_tx) rst_link_tx <= 1'b0;
  end

  // The model holds link_rx in reset while its clock is stopped (after a slow
  // 2 us detection, so the link's own monitor is what is tested) and while a
  // retrain is requested, and releases it on a link_rx edge.
  initial begin
    #(300);
    forever begin
      wait (rx_clock_running && !link_rx_reset_req && !rst_core);
      #(1000);
      if (rx_clock_running && !link_rx_reset_req) begin
        @(posedge clk_link_rx) rst_link_rx <= 1'b0;
        wait (!rx_clock_running || link_rx_reset_req);
        if (!rx_clock_running) begin
          fork
            begin : hold
              #(rx_stop_hold_ns);
            end
            wait (link_rx_reset_req);
          join_any
          disable fork;
        end
        rst_link_rx = 1'b1;
      end
    end
  end

  // shelf controller: lanes with skew
  logic [16:0] lane_source = '0;
  realtime     skew [17];
  bit          jitter_on = 1'b1;

  // Every edge is scheduled from the stub's own process, because an
  // intra-assignment delay in an always block loses edges that come closer
  // together than the delay.
  logic [16:0] pin = '0;

  task automatic drive_lane(input int lane, input logic value);
    realtime delay;
    delay = skew[lane] + (jitter_on ? (real'($urandom_range(100)) - 50.0) / 1000.0 : 0.0);
    fork
      begin
        #(delay);
        pin[lane] <= value;
      end
    join_none
  endtask

  assign link_rx_data = pin[15:0];
  assign link_rx_frame = pin[16];

  typedef struct {
    logic [3:0]  code;
    logic [63:0] word;
  } link_word_t;

  link_word_t send_queue [$];
  bit         training_pattern = 1'b1;
  bit         stub_clock_on = 1'b1;

  initial begin
    link_word_t current;
    int bit_index = 0;
    int pattern_index = 0;
    forever begin
      if (bit_index == 0) begin
        if (training_pattern) begin
          current.code = (pattern_index == 0) ? 4'hF : 4'h0;
          current.word = (pattern_index == 0) ? '1 : '0;
          pattern_index = (pattern_index + 1) % 4;
        end else if (send_queue.size() != 0)
          current = send_queue.pop_front();
        else begin
          current.code = FC_IDLE;
          current.word = '0;
        end
      end
      for (int i = 0; i < 16; i++)
        if (lane_source[i] != current.word[4*i + bit_index]) begin
          lane_source[i] = current.word[4*i + bit_index];
          drive_lane(i, lane_source[i]);
        end
      if (lane_source[16] != current.code[bit_index]) begin
        lane_source[16] = current.code[bit_index];
        drive_lane(16, lane_source[16]);
      end
      if (stub_clock_on)
        link_rx_clk = ~link_rx_clk;
      bit_index = (bit_index + 1) % 4;
      #(BIT);
      while (!stub_clock_on) #(BIT);
    end
  end

  // shelf controller: transmit lane decoder
  typedef struct {
    issue_t      fields;
    logic [15:0] check;
    realtime     arrival;
  } request_t;

  request_t   requests_seen [$];
  int         link_up_words = 0;
  int         train_req_words = 0;
  logic [1:0] link_up_epoch;

  initial begin
    logic [4:0]   shift [5];
    logic [3:0]   frame_history = '0;
    int           phase = -1;
    int           count = 0;
    logic [3:0]   code;
    logic [15:0]  word;
    logic [127:0] message;
    int           message_words = -1;
    bit           control_second = 0;
    logic [15:0]  control_first;
    for (int i = 0; i < 5; i++) shift[i] = '0;
    forever begin
      @(link_tx_clk);
      #(0.8);
      for (int i = 0; i < 4; i++) shift[i] = {link_tx_data[i], shift[i][4:1]};
      shift[4] = {link_tx_frame, shift[4][4:1]};
      count++;
      if (phase < 0) begin
        // lock on CONTROL codes while TRAIN_REQ repeats
        if (shift[4][4:1] == 4'h9 && shift[0][4:1] == 4'h1) begin
          phase = count % 4;
          control_first = CTRL_TRAIN_REQ;
          control_second = 1;
        end
        continue;
      end
      if (count % 4 != phase) continue;
      code = shift[4][4:1];
      for (int i = 0; i < 4; i++) word[4*i +: 4] = shift[i][4:1];

      if (message_words >= 0) begin
        if ((message_words < 6 && code != FC_PAYLOAD) || (message_words == 6 && code != FC_TRAILER))
          fail($sformatf("read request word %0d has code %h", message_words + 1, code));
        message[16*(message_words + 1) +: 16] = word;
        message_words++;
        if (message_words == 7) begin
          request_t request;
          request.fields.tag        = message[8:0];
          request.fields.gen        = message[11:9];
          request.fields.epoch      = message[13:12];
          request.fields.pi_present = message[14];
          request.fields.block_4k   = message[15];
          request.fields.words      = message[21:16];
          request.fields.volume     = message[26:22];
          request.fields.lba        = message[79:32];
          request.fields.offset     = message[111:80];
          request.check             = message[127:112];
          request.arrival           = $realtime;
          if (message[31:27] != 0)
            fail("read request reserved bits set");
          if (ref_crc16(message, 112) != message[127:112])
            fail($sformatf("read request check %h, expected %h", message[127:112],
                           ref_crc16(message, 112)));
          requests_seen.push_back(request);
          message_words = -1;
        end
        continue;
      end

      case (code)
        FC_CONTROL:
          if (!control_second) begin
            control_first = word;
            control_second = 1;
          end else begin
            control_second = 0;
            if (control_first == CTRL_TRAIN_REQ) begin
              train_req_words++;
              if (link_up_words != 0 && link_up_words < 8)
                fail("TRAIN_REQ between LINK_UP words");
            end else if (control_first == CTRL_LINK_UP) begin
              link_up_words++;
              link_up_epoch = word[1:0];
              training_pattern = 0;
            end else
              fail($sformatf("unknown control word %h", control_first));
          end
        FC_HEADER: begin
          message[15:0] = word;
          message_words = 0;
        end
        FC_IDLE:
          if (word != 0) fail("IDLE word not zero");
        default:
          fail($sformatf("code %h outside a read request", code));
      endcase
    end
  end

  // expected piece events and written words
  typedef struct {
    event_kind_e kind;
    logic [8:0]  tag;
    logic [2:0]  gen;
    logic [1:0]  epoch;
    logic [5:0]  offset;
    logic [5:0]  count;
    logic        crc_ok;
  } expected_t;

  expected_t   expected_events [$];
  logic [63:0] expected_data [8][2560];
  bit          expected_written [8][2560];
  bit          written [8][2560];
  bit          in_ram [8][2560];
  logic [71:0] ram_word [8][2560];
  int          events_seen = 0;
  int          writes_seen = 0;

  task automatic queue_piece(input issue_t request, input int offset, input int count,
                             input int fault);
    // fault: 0 none, 1 bad trailer, 2 header bit flip, 3 stale generation, 4 tag not open
    logic [63:0] header;
    logic [63:0] words [$];
    logic [2:0]  gen;
    link_word_t  item;
    expected_t   expect_event;

    gen = (fault == 3) ? request.gen - 3'd1 : request.gen;
    header = '0;
    header[8:0]   = request.tag;
    header[11:9]  = gen;
    header[13:12] = request.epoch;
    header[19:14] = 6'(offset);
    header[25:20] = 6'(count);
    header[63:48] = ref_crc16({64'd0, header}, 48);
    if (fault == 2) header[3] = ~header[3];

    for (int k = 0; k < count; k++)
      words.push_back(payload_word(request.tag, gen, offset + k));

    item.code = FC_HEADER;
    item.word = header;
    send_queue.push_back(item);
    foreach (words[k]) begin
      item.code = FC_PAYLOAD;
      item.word = words[k];
      send_queue.push_back(item);
    end
    item.code = FC_TRAILER;
    item.word = {32'd0, ref_crc32(words) ^ ((fault == 1) ? 32'h0000_0100 : 32'h0)};
    send_queue.push_back(item);

    expect_event.kind   = (fault == 2) ? EV_HEADER : (fault >= 3) ? EV_STALE : EV_PIECE;
    expect_event.tag    = request.tag;
    expect_event.gen    = gen;
    expect_event.epoch  = request.epoch;
    expect_event.offset = 6'(offset);
    expect_event.count  = 6'(count);
    expect_event.crc_ok = (fault == 0);
    expected_events.push_back(expect_event);

    // a word sent again must reach the RAM again before its event
    if (fault <= 1)
      for (int k = 0; k < count; k++) begin
        int address = int'(request.tag[5:0]) * CHUNK_WORDS + offset + k;
        expected_data[request.tag[8:6]][address] = words[k];
        expected_written[request.tag[8:6]][address] = 1;
        in_ram[request.tag[8:6]][address] = 0;
      end
  endtask

  // write check at the RAM write ports, ECC decoded by the design's own decoder
  logic [63:0] write_data [8];
  logic [7:0]  write_corrected;
  logic [7:0]  write_uncorrectable;

  for (genvar p = 0; p < 8; p++) begin : g_write_check
    ecc_decode write_check (
      .code          (ram_wdata[p]),
      .data          (write_data[p]),
      .corrected     (write_corrected[p]),
      .uncorrectable (write_uncorrectable[p])
    );
  end

  always @(posedge clk_link_rx) begin
    int port;
    port = -1;

    // both copies of the bus carry the same word
    if (ro_waddr[0] != ro_waddr[1] || ro_wdata[0] != ro_wdata[1])
      fail("the two copies of the write bus differ");

    for (int p = 0; p < 8; p++)
      if (ram_we[p]) begin
        if (port >= 0) fail("two slices written at once");
        port = p;
      end
    if (port >= 0) begin
      writes_seen++;
      if (ram_wdata[port][71:64] != ecc_secded_pkg::ecc_check(ram_wdata[port][63:0]) ||
          write_corrected[port] || write_uncorrectable[port])
        fail("write code word is not clean");
      if (!expected_written[port][ram_waddr[port]])
        fail($sformatf("unexpected write port %0d address %0d", port, ram_waddr[port]));
      else if (ram_wdata[port][63:0] != expected_data[port][ram_waddr[port]])
        fail($sformatf("write port %0d address %0d data %h, expected %h", port, ram_waddr[port],
                       ram_wdata[port][63:0], expected_data[port][ram_waddr[port]]));
      written[port][ram_waddr[port]] = 1;
      in_ram[port][ram_waddr[port]] = 1;
      ram_word[port][ram_waddr[port]] = ram_wdata[port];
    end

    // The event enters its FIFO in the cycle in which the slice writes the
    // piece's last word, so both land on the same clock edge.
    if (dut.rx_event_valid && dut.rx_event_ready && dut.rx_event.kind == EV_PIECE) begin
      int last;
      last = int'(dut.rx_event.tag[5:0]) * CHUNK_WORDS + int'(dut.rx_event.offset) +
             int'(dut.rx_event.count) - 1;
      if (port != int'(dut.rx_event.tag[8:6]) || int'(ram_waddr[port]) != last)
        fail($sformatf("event for tag %0d offset %0d count %0d not with its last RAM write",
                       dut.rx_event.tag, dut.rx_event.offset, dut.rx_event.count));
    end
    // an event held over a clock stop meets the FIFO in reset, and is dropped
    if (dut.rx_event_valid && !dut.rx_event_ready && !rst_link_rx)
      fail("event FIFO full");
  end

  // every word of a piece is in the RAM when the core takes its event
  always @(posedge clk_core)
    if (event_valid && event_ready && event_data.kind == EV_PIECE) begin
      int port;
      port = int'(event_data.tag[8:6]);
      for (int k = 0; k < int'(event_data.count); k++) begin
        int address;
        address = int'(event_data.tag[5:0]) * CHUNK_WORDS + int'(event_data.offset) + k;
        if (!in_ram[port][address] || ram_word[port][address][63:0] != expected_data[port][address])
          fail($sformatf("event for tag %0d offset %0d count %0d ahead of word %0d in the RAM",
                         event_data.tag, event_data.offset, event_data.count, address));
      end
    end

  // core side event check
  always @(posedge clk_core)
    if (event_valid && event_ready) begin
      int found;
      found = -1;
      foreach (expected_events[i])
        if (found < 0 && expected_events[i].kind == event_data.kind &&
            (event_data.kind == EV_HEADER ||
             (expected_events[i].tag == event_data.tag && expected_events[i].gen == event_data.gen &&
              expected_events[i].epoch == event_data.epoch &&
              expected_events[i].offset == event_data.offset &&
              expected_events[i].count == event_data.count &&
              (event_data.kind != EV_PIECE || expected_events[i].crc_ok == event_data.crc_ok))))
          found = i;
      if (found < 0)
        fail($sformatf("unexpected event kind %0d tag %0d gen %0d epoch %0d offset %0d count %0d crc_ok %0d",
                       event_data.kind, event_data.tag, event_data.gen, event_data.epoch,
                       event_data.offset, event_data.count, event_data.crc_ok));
      else
        expected_events.delete(found);
      events_seen++;
    end

  always @(posedge clk_core)
    event_ready <= ($urandom_range(3) != 0);

  // core driver
  task automatic issue_read(input issue_t request);
    @(posedge clk_core);
    issue_valid <= 1'b1;
    issue <= request;
    @(posedge clk_core);
    while (!issue_ready) @(posedge clk_core);
    issue_valid <= 1'b0;
  endtask

  // The drop waits 1 ns past the edge that takes the issue. A forked process
  // can run its nonblocking assignment ahead of the design's flip-flops, which
  // then see issue_valid low at that edge.
  task automatic drop_issue_when_taken();
    @(posedge clk_core);
    while (!issue_ready) @(posedge clk_core);
    #(1);
    issue_valid <= 1'b0;
  endtask

  task automatic wait_request(input int count, input string what);
    fork
      begin : wait_requests
        while (requests_seen.size() < count) #(100);
      end
      begin : time_limit
        #(20000);
        fail($sformatf("read request missing %s", what));
      end
    join_any
    disable fork;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk_core) rst_core <= 1'b1;
    repeat (18) @(posedge clk_core);
  endtask

  task automatic wait_link_up(input realtime limit, input string what);
    realtime start = $realtime;
    while (!link_up && $realtime - start < limit) @(posedge clk_core);
    if (!link_up) fail($sformatf("link not up %s", what));
  endtask

  task automatic measure_link_down(input string what);
    realtime start = $realtime;
    while (link_up && $realtime - start < 2000.0) @(posedge clk_core);
    if (link_up)
      fail($sformatf("link_up still high 2 us after %s", what));
    else if ($realtime - start > 1000.0)
      fail($sformatf("link_up fell %0.0f ns after %s", $realtime - start, what));
    else
      $display("%0t link_up fell %0.0f ns after %s", $realtime, $realtime - start, what);
  endtask

  int stat_link_lost = 0;
  int stat_retrain = 0;
  int stat_framing = 0;
  int stat_header = 0;

  always @(posedge clk_core) begin
    stat_link_lost += int'(link_stats.link_lost);
    stat_retrain   += int'(link_stats.link_retrain);
    stat_framing   += int'(link_stats.framing_error);
    stat_header    += int'(link_stats.header_error);
  end

  // traffic round: issue reads, answer them in shuffled pieces
  task automatic traffic_round(input int round, input bit with_faults);
    issue_t issued [$];
    int     first_seen = requests_seen.size();
    int     pieces [$];
    int     order [$];

    for (int r = 0; r < REQUESTS; r++) begin
      issue_t request;
      request.tag        = {3'(r % 8), 6'(round * REQUESTS / 8 + r / 8)};
      request.gen        = 3'(round + r);
      request.epoch      = epoch;
      request.pi_present = r[0];
      request.block_4k   = r[1];
      request.words      = 6'((r % 5 == 4) ? 1 + r % 7 : CHUNK_WORDS);
      request.volume     = 5'(r * 7);
      request.lba        = 48'h1234_0000_0000 + 48'(r);
      request.offset     = 32'(r * 320);
      issued.push_back(request);
      issue_read(request);
    end

    fork
      begin : wait_requests
        while (requests_seen.size() < first_seen + REQUESTS) #(100);
      end
      begin : time_limit
        #(20000);
        fail("read requests missing");
      end
    join_any
    disable fork;

    for (int r = 0; r < REQUESTS; r++) begin
      request_t seen = requests_seen[first_seen + r];
      if (seen.fields != issued[r])
        fail($sformatf("read request %0d differs from its issue", r));
    end

    // split every chunk into pieces and shuffle them all
    for (int r = 0; r < REQUESTS; r++) begin
      int offset = 0;
      while (offset < int'(issued[r].words)) begin
        int count = 1 + $urandom_range(11);
        if (offset + count > int'(issued[r].words)) count = int'(issued[r].words) - offset;
        pieces.push_back(r * 65536 + offset * 256 + count);
        offset += count;
      end
    end
    pieces.shuffle();

    foreach (pieces[i]) begin
      int r = pieces[i] / 65536;
      int offset = (pieces[i] / 256) % 256;
      int count = pieces[i] % 256;
      int fault = 0;
      if (with_faults && i == 3) fault = 1;
      if (with_faults && i == 7) fault = 2;
      if (with_faults && i == 11) begin
        queue_piece(issued[r], offset, count, 3);
      end
      queue_piece(issued[r], offset, count, fault);
      if (fault == 2)
        queue_piece(issued[r], offset, count, 0);
      if ($urandom_range(3) == 0) begin
        link_word_t idle;
        idle.code = FC_IDLE;
        idle.word = '0;
        for (int k = $urandom_range(5); k >= 0; k--) send_queue.push_back(idle);
      end
    end

    while (send_queue.size() != 0) #(100);
    #(3000);
    if (expected_events.size() != 0)
      fail($sformatf("%0d expected events missing in round %0d", expected_events.size(), round));
    expected_events.delete();
  endtask

  // read every written word back through the slices
  task automatic read_back();
    int checked = 0;
    for (int p = 0; p < 8; p++)
      for (int address = 0; address < 2560; address++)
        if (written[p][address]) begin
          @(posedge clk_core);
          rd_en <= 8'(1 << p);
          raddr <= 12'(address);
          @(posedge clk_core);
          rd_en <= '0;
          @(posedge clk_core);
          @(negedge clk_core);
          if (read_data[p] != expected_data[p][address] || read_corrected[p] ||
              read_uncorrectable[p])
            fail($sformatf("slice %0d word %0d read %h, expected %h", p, address, read_data[p],
                           expected_data[p][address]));
          checked++;
        end
    $display("%0t read back %0d words", $realtime, checked);
    if (checked == 0) fail("nothing read back");
  endtask

  logic [71:0] decode_in;
  logic [63:0] decode_data;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  ecc_decode ecc_under_test (
    .code          (decode_in),
    .data          (decode_data),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  logic [63:0] read_data [8];
  logic [7:0]  read_corrected;
  logic [7:0]  read_uncorrectable;

  for (genvar p = 0; p < 8; p++) begin : g_read_check
    ecc_decode read_decode (
      .code          (rd_data[p]),
      .data          (read_data[p]),
      .corrected     (read_corrected[p]),
      .uncorrectable (read_uncorrectable[p])
    );
  end

  // ECC: every single-bit error corrected, double errors flagged
  logic [63:0] ecc_data_in;
  logic [71:0] ecc_code_out;

  ecc_encode ecc_encoder (
    .data (ecc_data_in),
    .code (ecc_code_out)
  );

  task automatic ecc_test();
    for (int trial = 0; trial < 40; trial++) begin
      logic [71:0] code;
      ecc_data_in = {$urandom, $urandom};
      #(1);
      code = ecc_code_out;
      if (code[63:0] != ecc_data_in) fail("encoder changed data bits");
      decode_in = code;
      #(1);
      if (decode_data != ecc_data_in || decode_corrected || decode_uncorrectable)
        fail("clean code word not clean");
      for (int b = 0; b < 72; b++) begin
        decode_in = code ^ (72'd1 << b);
        #(1);
        if (decode_data != ecc_data_in || !decode_corrected || decode_uncorrectable)
          fail($sformatf("single error in bit %0d not corrected", b));
        begin
          int other = (b + 1 + $urandom_range(70)) % 72;
          decode_in = code ^ (72'd1 << b) ^ (72'd1 << other);
          #(1);
          if (!decode_uncorrectable || decode_corrected)
            fail($sformatf("double error in bits %0d and %0d not flagged", b, other));
        end
      end
    end
  endtask

  // reference check values
  task automatic reference_test();
    if (ref_crc16(128'h313233343536373839, 72) != 16'h29B1) fail("reference CRC-16 check value");
  endtask

  // a stream of one 9-byte message for the CRC-32 check value, byte 0 in bits 7..0
  task automatic reference_crc32();
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [7:0]  text [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    foreach (text[i])
      for (int k = 0; k < 8; k++) begin
        logic low = crc[0] ^ text[i][k];
        crc = crc >> 1;
        if (low) crc ^= 32'hEDB88320;
      end
    if (~crc != 32'hCBF43926) fail("reference CRC-32 check value");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // up to three bit times of skew plus a fraction, different per lane
    for (int i = 0; i < 17; i++)
      skew[i] = 0.06 + BIT * (real'($urandom_range(3500)) / 1000.0);
    skew[16] = BIT * 1.6;
    skew[5] = BIT * 3.45;
    skew[9] = BIT * 0.05;

    reference_test();
    reference_crc32();
    ecc_test();

    // training
    wait_link_up(300000.0, "after power-on training");
    if (!dut.train.trained) fail("trainer not done");
    for (int i = 0; i < 17; i++)
      $display("lane %0d skew %0.3f ns slip %0d eye %0d taps from %0d", i, skew[i],
               dut.train.slip[i], dut.train.best_length[i], dut.train.best_start[i]);
    #(2000);
    if (link_up_words != 8) fail($sformatf("%0d LINK_UP words, expected 8", link_up_words));
    if (link_up_epoch != epoch) fail("LINK_UP epoch");

    traffic_round(0, 1'b0);
    traffic_round(1, 1'b1);
    read_back();

    // The link clock stops 0 to 5 cycles after a piece's trailer leaves W1,
    // with its last words in the write pipeline, and the link retrains each
    // time. The event may be lost with the words, but it must not reach the
    // core ahead of them. Both outcomes must occur.
    begin
      int taken = 0;
      int lost = 0;
      for (int cycles = 0; cycles < CLOCK_STOPS; cycles++) begin
        issue_t probe;
        int     seen;
        probe.tag        = {3'(cycles * 3), 6'(30 + cycles)};
        probe.gen        = 3'd1;
        probe.epoch      = epoch;
        probe.pi_present = 1'b0;
        probe.block_4k   = 1'b0;
        probe.words      = 6'(CHUNK_WORDS);
        probe.lba        = 48'h9ABC_0000_0000 + 48'(cycles);
        probe.offset     = 32'h0002_0000;
        seen = requests_seen.size();
        issue_read(probe);
        wait_request(seen + 1, "of the clock stop probe");

        queue_piece(probe, 0, 8, 0);
        @(posedge dut.piece.w1_event_valid);
        repeat (cycles) @(posedge clk_link_rx);
        stub_clock_on = 0;
        rx_clock_running = 0;
        measure_link_down("the link clock stopped");
        if (expected_events.size() == 0) begin
          taken++;
          $display("%0t clock stopped %0d cycles after W1, piece event taken", $realtime, cycles);
        end else begin
          lost++;
          $display("%0t clock stopped %0d cycles after W1, piece event lost", $realtime, cycles);
        end
        expected_events.delete();
        while (send_queue.size() != 0) void'(send_queue.pop_front());

        #(3000);
        stub_clock_on = 1;
        rx_clock_running = 1;
        training_pattern = 1;
        link_up_words = 0;
        wait_link_up(300000.0, "after the clock returned");
        #(2000);
        if (link_up_words != 8) fail("LINK_UP after clock return");
      end
      if (taken == 0 || lost == 0)
        fail($sformatf("clock stops gave %0d events taken and %0d lost", taken, lost));
    end

    // the table copy was cleared by the retrain, so an old tag is stale now
    begin
      issue_t old;
      old = requests_seen[0].fields;
      queue_piece(old, 0, 1, 4);
      while (send_queue.size() != 0) #(100);
      #(2000);
      if (expected_events.size() != 0) fail("piece of a tag closed by the retrain not stale");
      expected_events.delete();
    end
    traffic_round(2, 1'b1);

    // framing lost
    begin
      link_word_t bad;
      bad.code = 4'hA;
      bad.word = '0;
      send_queue.push_back(bad);
      while (send_queue.size() != 0) #(1);
      measure_link_down("an invalid frame code");
      epoch <= epoch + 2'd1;
      training_pattern = 1;
      link_up_words = 0;
      wait_link_up(300000.0, "after lost framing");
    end

    // retrain on request
    #(2000);
    @(posedge clk_core) retrain <= 1'b1;
    @(posedge clk_core) retrain <= 1'b0;
    measure_link_down("a retrain request");
    training_pattern = 1;
    link_up_words = 0;
    wait_link_up(300000.0, "after a retrain request");
    traffic_round(3, 1'b0);

    // Four core resets bring the epoch back while the shelf controller holds
    // a read, and no retrain happens. The read's pieces must find its tag
    // closed, both during the table clear and after it.
    begin
      issue_t  held;
      issue_t  reissue;
      issue_t  fresh;
      int      trains;
      int      link_ups;
      int      seen;
      realtime released;

      held.tag        = {3'd7, 6'd20};
      held.gen        = 3'd2;
      held.epoch      = epoch;
      held.pi_present = 1'b0;
      held.block_4k   = 1'b0;
      held.words      = 6'(CHUNK_WORDS);
      held.volume     = 5'd31;
      held.lba        = 48'h5678_0000_0000;
      held.offset     = 32'h0001_0000;
      seen = requests_seen.size();
      issue_read(held);
      wait_request(seen + 1, "before the core resets");
      trains = train_req_words;
      link_ups = link_up_words;

      // each reset starts before the clear of the one before it ends
      for (int k = 0; k < 3; k++) begin
        core_reset_pulse();
        rst_core <= 1'b0;
        epoch <= epoch + 2'd1;
        #(1000);
      end

      // a new tag issued in the first cycle after the fourth reset ends
      fresh = held;
      fresh.tag = {3'd6, 6'd20};
      core_reset_pulse();
      rst_core <= 1'b0;
      epoch <= epoch + 2'd1;
      issue_valid <= 1'b1;
      issue <= fresh;
      released = $realtime;
      fork
        drop_issue_when_taken();
      join_none

      // pieces during the clear and after it, before the tag is issued again
      #(300);
      queue_piece(held, 0, 4, 4);
      while (send_queue.size() != 0) #(100);
      wait_link_up(5000.0, "after the core resets");
      #(4000);
      queue_piece(held, 4, 12, 4);
      queue_piece(held, 16, 24, 4);
      wait_request(seen + 2, "after the core resets");
      $display("%0t read request %0.0f ns after the core reset", $realtime,
               requests_seen[seen + 1].arrival - released);
      if (requests_seen[seen + 1].fields != fresh)
        fail("read request after the core resets differs from its issue");
      else if (requests_seen[seen + 1].arrival - released < 3413.0)
        fail("read request issued during the table clear");
      while (send_queue.size() != 0) #(100);
      #(2000);
      if (expected_events.size() != 0)
        fail("piece of a read held over the core resets not stale");
      expected_events.delete();

      // the next generation on the same tag, with an old piece after it
      reissue = held;
      reissue.gen = held.gen + 3'd1;
      issue_read(reissue);
      wait_request(seen + 3, "of the reissue");
      queue_piece(held, 0, 8, 4);
      queue_piece(reissue, 0, 20, 0);
      queue_piece(reissue, 20, 20, 0);
      queue_piece(fresh, 0, 40, 0);
      while (send_queue.size() != 0) #(100);
      #(3000);
      if (expected_events.size() != 0)
        fail($sformatf("%0d expected events missing after the core resets", expected_events.size()));
      expected_events.delete();
      if (train_req_words != trains) fail("the link retrained at a core reset");
      if (link_up_words != link_ups) fail("LINK_UP sent at a core reset");
    end

    if (stat_link_lost != CLOCK_STOPS + 1)
      fail($sformatf("link_lost counted %0d, expected %0d", stat_link_lost, CLOCK_STOPS + 1));
    if (stat_retrain != CLOCK_STOPS + 2)
      fail($sformatf("link_retrain counted %0d, expected %0d", stat_retrain, CLOCK_STOPS + 2));
    if (stat_framing != 1) fail($sformatf("framing_error counted %0d, expected 1", stat_framing));
    if (stat_header != 2) fail($sformatf("header_error counted %0d, expected 2", stat_header));

    $display("writes %0d, events %0d, requests %0d", writes_seen, events_seen, requests_seen.size());
    if (errors == 0) $display("PASS tb_host_link");
    else $display("FAIL tb_host_link (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL tb_host_link (time-out)");
    $finish;
  end

endmodule
