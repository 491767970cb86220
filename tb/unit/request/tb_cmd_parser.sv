`timescale 1ns / 1ps

module tb_cmd_parser;
  import rrs_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5.714 clk_core = ~clk_core;

  logic        rxf_valid;
  logic [31:0] rxf_data;
  logic        rxf_last;
  logic        rxf_ready;
  logic        enable;
  logic        port_enable;
  logic        link_up;
  logic        cmd_valid;
  logic [35:0] cmd_word;
  logic        cmd_take = 1'b0;
  logic        reject_valid;
  reject_t     reject;
  logic        reject_ready;
  logic        cmd_closed;
  logic [5:0]  open_count;
  logic        cmd_accepted;
  logic        cmd_rejected;
  logic        rx_dropped;

  cmd_parser dut (.*);

  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    if (errors > 20) begin
      $display("FAIL tb_cmd_parser: too many errors");
      $finish;
    end
    $display("ERROR %0t: %s", $time, text);
  endtask

  // expected outputs
  cmd_desc_t expect_cmd[$];
  reject_t   expect_reject[$];
  int        count_accepted = 0;
  int        count_rejected = 0;
  int        count_dropped = 0;
  int        seen_accepted = 0;
  int        seen_rejected = 0;
  int        seen_dropped = 0;
  int        open_model = 0;
  int        close_credit = 0;
  int        open_track = 0;
  logic      closed_before = 1'b0;
  int        take_percent = 100;
  int        take_phase = 0;
  logic [36*DESC_WORDS-1:0] taken_words;
  int        reject_ready_percent = 100;
  logic      hold_close = 1'b0;

  // the parser frees an entry CLOSE_DELAY cycles after cmd_closed
  localparam int CLOSE_DELAY = 16;
  logic [CLOSE_DELAY-1:0] close_line = '0;

  always @(posedge clk_core)
    close_line <= rst_core ? '0 : {close_line[CLOSE_DELAY-2:0], cmd_closed};

  // frame image
  function automatic logic [255:0] frame_image(input cmd_desc_t c, input logic [7:0] version_type,
                                               input logic [7:0] flags, input logic [15:0] lba_high);
    logic [7:0] bytes [0:31];
    logic [255:0] image;
    for (int i = 0; i < 6; i++) bytes[i] = 8'h02 + 8'(i);
    for (int i = 0; i < 6; i++) bytes[6 + i] = c.initiator_mac[47 - 8*i -: 8];
    bytes[12] = 8'h88;
    bytes[13] = 8'hB5;
    bytes[14] = version_type;
    bytes[15] = flags;
    bytes[16] = c.cid[15:8];
    bytes[17] = c.cid[7:0];
    bytes[18] = lba_high[15:8];
    bytes[19] = lba_high[7:0];
    for (int i = 0; i < 6; i++) bytes[20 + i] = c.lba[47 - 8*i -: 8];
    bytes[26] = c.block_count[15:8];
    bytes[27] = c.block_count[7:0];
    bytes[28] = c.app_tag[15:8];
    bytes[29] = c.app_tag[7:0];
    bytes[30] = c.app_mask[15:8];
    bytes[31] = c.app_mask[7:0];
    for (int i = 0; i < 32; i++) image[255 - 8*i -: 8] = bytes[i];
    return image;
  endfunction

  // driven at the falling edge, so ready is stable and the transfer is the next rising edge
  task automatic send_frame(input logic [255:0] image, input int words);
    for (int w = 0; w < words; w++) begin
      @(negedge clk_core);
      while ($urandom_range(0, 3) == 0) begin
        rxf_valid = 1'b0;
        @(negedge clk_core);
      end
      rxf_valid = 1'b1;
      rxf_data  = image[255 - 32*w -: 32];
      rxf_last  = w == words - 1;
      while (!rxf_ready) @(negedge clk_core);
      @(posedge clk_core);
    end
    @(negedge clk_core);
    rxf_valid = 1'b0;
    rxf_last  = 1'b0;
  endtask

  function automatic cmd_desc_t random_cmd();
    cmd_desc_t c;
    c.initiator_mac = {$urandom, $urandom};
    c.cid = 16'($urandom);
    c.pi_mode = pi_mode_e'($urandom_range(0, 2));
    c.block_4k = 1'($urandom);
    c.lba = {$urandom, $urandom};
    c.block_count = 16'($urandom_range(1, 65535));
    c.app_tag = 16'($urandom);
    c.app_mask = 16'($urandom);
    c.volume = 5'($urandom);
    return c;
  endfunction

  // One command with a chosen defect, the expected outcome queued as it is sent.
  typedef enum int {GOOD, BAD_MODE, FLAGS_09, BAD_LBA, BAD_COUNT, OTHER_TYPE, OTHER_VERSION, SHORT} kind_e;

  task automatic send_command(input kind_e kind, input int volume = -1);
    cmd_desc_t c = random_cmd();
    logic [7:0] flags;
    logic [7:0] version_type = 8'h11;
    logic [15:0] lba_high = 16'd0;
    int words = 8;
    logic malformed = 1'b0;
    logic dropped = 1'b0;

    // closes stop ahead and the parser's close delay empties, so the model's open
    // count is settled
    repeat ($urandom_range(0, 6)) @(posedge clk_core);
    hold_close = 1'b1;
    repeat (CLOSE_DELAY + 4) @(posedge clk_core);
    if (volume >= 0)
      c.volume = 5'(volume);
    flags = {c.volume, c.block_4k, c.pi_mode};
    if (reject_ready_percent > 0)
      while (expect_reject.size() >= 8) @(posedge clk_core);
    case (kind)
      BAD_MODE:      begin flags[1:0] = 2'd3; malformed = 1'b1; end
      FLAGS_09:      begin
        c.pi_mode = PI_STRIP;
        c.block_4k = 1'b0;
        c.volume = 5'd1;
        flags = 8'h09;
      end
      BAD_LBA:       begin lba_high = 16'(1 << $urandom_range(0, 15)); malformed = 1'b1; end
      BAD_COUNT:     begin c.block_count = 16'd0; malformed = 1'b1; end
      OTHER_TYPE:    begin version_type = {4'd1, 4'($urandom_range(2, 15))}; dropped = 1'b1; end
      OTHER_VERSION: begin version_type = {4'($urandom_range(2, 15)), 4'd1}; dropped = 1'b1; end
      SHORT:         begin words = $urandom_range(1, 7); dropped = 1'b1; end
      default: ;
    endcase

    // the verdict uses the state at the last word, which the sender holds steady here
    if (dropped)
      count_dropped++;
    else if (malformed || !link_up || !enable || !port_enable || open_model >= 32) begin
      status_e s = malformed ? ST_MALFORMED : (!link_up || !enable || !port_enable) ? ST_PATH_DOWN : ST_TABLE_FULL;
      if (expect_reject.size() >= 8)
        count_dropped++;
      else begin
        expect_reject.push_back('{initiator_mac: c.initiator_mac, cid: c.cid, status: s});
        count_rejected++;
      end
    end else begin
      expect_cmd.push_back(c);
      count_accepted++;
      open_model++;
    end

    send_frame(frame_image(c, version_type, flags, lba_high), words);
    hold_close = 1'b0;
  endtask

  // consumers
  always @(posedge clk_core) begin : consume
    cmd_desc_t expected_cmd;
    reject_t expected_reject;
    if (!rst_core) begin
      // words arrive on the cycles after the take, as the engine samples them
      if (take_phase >= 2 && cmd_valid)
        fail("cmd_valid still high after the take");
      if (take_phase != 0) begin
        taken_words[36*(take_phase-1) +: 36] = cmd_word;
        if (take_phase == DESC_WORDS) begin
          if (expect_cmd.size() == 0)
            fail("unexpected command");
          else begin
            expected_cmd = expect_cmd.pop_front();
            if (taken_words !== pack_desc(expected_cmd) || unpack_desc(taken_words) !== expected_cmd)
              fail($sformatf("command mismatch got %h expected %h", taken_words, pack_desc(expected_cmd)));
          end
        end
      end
      if (reject_valid && reject_ready) begin
        if (expect_reject.size() == 0)
          fail("unexpected reject");
        else begin
          expected_reject = expect_reject.pop_front();
          if (reject !== expected_reject)
            fail($sformatf("reject mismatch got %h expected %h", reject, expected_reject));
        end
      end
      if (cmd_accepted) seen_accepted++;
      if (cmd_rejected) seen_rejected++;
      if (rx_dropped) seen_dropped++;
      if (close_line[CLOSE_DELAY-1]) open_model--;
      open_track += int'(cmd_accepted) - int'(closed_before);
      closed_before = close_line[CLOSE_DELAY-1];
      if (int'(open_count) != open_track)
        fail($sformatf("open_count %0d expected %0d", open_count, open_track));
    end
  end

  always @(posedge clk_core) begin
    cmd_take <= 1'b0;
    if (rst_core)
      take_phase <= 0;
    else if (take_phase != 0)
      take_phase <= take_phase == DESC_WORDS ? 0 : take_phase + 1;
    else if (cmd_valid && $urandom_range(1, 100) <= take_percent) begin
      cmd_take <= 1'b1;
      take_phase <= 1;
    end
    reject_ready <= $urandom_range(1, 100) <= reject_ready_percent;
    cmd_closed   <= 1'b0;
    if (!rst_core && !hold_close && close_credit > 0 && $urandom_range(0, 3) == 0) begin
      cmd_closed <= 1'b1;
      close_credit--;
    end
  end

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic check_counts(input string where);
    if (seen_accepted != count_accepted || seen_rejected != count_rejected || seen_dropped != count_dropped)
      fail($sformatf("%s: stats accepted %0d/%0d rejected %0d/%0d dropped %0d/%0d", where,
                     seen_accepted, count_accepted, seen_rejected, count_rejected, seen_dropped, count_dropped));
    if (expect_cmd.size() != 0 || expect_reject.size() != 0)
      fail($sformatf("%s: %0d commands and %0d rejects not delivered", where, expect_cmd.size(), expect_reject.size()));
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    rxf_valid = 1'b0;
    rxf_data = '0;
    rxf_last = 1'b0;
    enable = 1'b1;
    port_enable = 1'b1;
    link_up = 1'b1;
    cmd_closed = 1'b0;
    drain(5);
    rst_core <= 1'b0;

    // rule by rule
    send_command(GOOD);
    send_command(BAD_MODE);
    send_command(FLAGS_09);
    send_command(BAD_LBA);
    send_command(BAD_COUNT);
    send_command(OTHER_TYPE);
    send_command(OTHER_VERSION);
    send_command(SHORT);
    send_command(GOOD);
    drain(40);
    check_counts("rules");

    // every volume number, with the table emptied halfway
    close_credit = open_model;
    drain(400);
    for (int v = 0; v < 32; v++) begin
      send_command(GOOD, v);
      if (v == 15) begin
        close_credit = open_model;
        drain(400);
      end
    end
    drain(100);
    check_counts("volumes");

    // path down, format checked first
    link_up = 1'b0;
    send_command(GOOD);
    send_command(BAD_COUNT);
    link_up = 1'b1;
    enable = 1'b0;
    send_command(GOOD);
    enable = 1'b1;
    port_enable = 1'b0;
    send_command(GOOD);
    port_enable = 1'b1;
    drain(40);
    check_counts("path down");

    // table full with the engine stalled
    take_percent = 0;
    while (open_model < 32) send_command(GOOD);
    send_command(GOOD);
    send_command(GOOD);
    drain(20);
    take_percent = 100;
    drain(400);
    check_counts("table full");
    close_credit = 5;
    drain(100);
    repeat (5) send_command(GOOD);
    send_command(GOOD);
    drain(100);
    check_counts("table refill");

    // reject queue overflow
    reject_ready_percent = 0;
    link_up = 1'b0;
    repeat (10) send_command(GOOD);
    reject_ready_percent = 100;
    drain(40);
    check_counts("reject overflow");
    link_up = 1'b1;

    // random traffic
    close_credit = open_model;
    drain(400);
    take_percent = 60;
    reject_ready_percent = 70;
    for (int i = 0; i < 3000; i++) begin
      automatic int pick = $urandom_range(0, 99);
      if (pick < 1 || (!link_up && pick < 10)) link_up = !link_up;
      if (close_credit < open_model && $urandom_range(0, 9) != 0) close_credit++;
      if (pick < 70) send_command(GOOD);
      else send_command(kind_e'($urandom_range(1, 7)));
      if (reject_ready_percent > 0 && expect_reject.size() > 6) drain(20);
    end
    link_up = 1'b1;
    drain(2000);
    check_counts("random");

    // reset in mid-frame, then a command at once
    fork
      send_frame(frame_image(random_cmd(), 8'h11, 8'h00, 16'd0), 8);
      begin drain(3); rst_core <= 1'b1; end
    join_any
    disable fork;
    rxf_valid <= 1'b0;
    rxf_last <= 1'b0;
    drain(3);
    expect_cmd.delete();
    expect_reject.delete();
    open_model = 0;
    open_track = 0;
    close_credit = 0;
    rst_core <= 1'b0;
    @(posedge clk_core);
    send_command(GOOD);
    drain(40);
    check_counts("reset");

    $display("accepted %0d rejected %0d dropped %0d", count_accepted, count_rejected, count_dropped);
    if (errors == 0) $display("PASS tb_cmd_parser");
    else $display("FAIL tb_cmd_parser: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $display("FAIL tb_cmd_parser: time-out");
    $finish;
  end

endmodule
