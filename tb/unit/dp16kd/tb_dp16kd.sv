`timescale 1ns/1ps

// One DP16KD against a reference array of 18,432 bits. The reference keeps
// the storage as 2,048 units of 9 bits in a flat vector and places every
// width in it on its own (narrow widths use bits 7:0 of each unit).
module dp16kd_case #(
  parameter NAME = "case",
  parameter integer WIDTH_A = 18,
  parameter integer WIDTH_B = 18,
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter bit     SHARED_CLOCK = 0,
  parameter bit     USE_RESET = 0,
  parameter bit     USE_SELECT = 0,
  parameter [319:0] INIT_LOW = 320'h0,
  parameter [319:0] INIT_HIGH = 320'h0,
  parameter integer CYCLES = 20000
) (
  input      clock_fast,
  input      clock_slow,
  output reg done,
  output integer errors,
  output integer checks,
  output integer nonzero
);

  initial begin
    done = 1'b0;
    errors = 0;
    checks = 0;
    nonzero = 0;
  end

  localparam bit PDP = WIDTH_A == 36;

  function automatic integer depth(input integer width);
    depth = width <= 4 ? 16384 / width : 18432 / width;
  endfunction

  function automatic integer shift(input integer width);
    shift = width == 1 ? 0 : width == 2 ? 1 : width == 4 ? 2 : width == 9 ? 3 : width == 18 ? 4 : 5;
  endfunction

  // ASCII "0" and "1" differ in bit 0
  function automatic [2:0] decode(input [39:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  // reference and expected port state
  reg [18431:0] reference;
  reg [35:0] latch [2];
  reg [35:0] register [2];

  function automatic integer location(input integer width, input integer address, input integer index);
    if (width <= 4)
      location = address / (8 / width) * 9 + address % (8 / width) * width + index;
    else
      location = address * width + index;
  endfunction

  function automatic [35:0] reference_read(input integer width, input integer address);
    reference_read = 36'd0;
    for (int index = 0; index < width; index++)
      reference_read[index] = reference[location(width, address, index)];
  endfunction

  function automatic [35:0] merged(input integer width, input integer address, input [35:0] data, input [3:0] enables);
    merged = reference_read(width, address);
    for (int index = 0; index < width; index++)
      if (width < 18 || enables[index / 9]) merged[index] = data[index];
  endfunction

  task automatic reference_write(input integer width, input integer address, input [35:0] data, input [3:0] enables);
    for (int index = 0; index < width; index++)
      if (width < 18 || enables[index / 9]) reference[location(width, address, index)] = data[index];
  endtask

  initial begin
    latch[0] = 0;
    latch[1] = 0;
    register[0] = 0;
    register[1] = 0;
    reference = '0;
    for (int word = 0; word < 16; word++) begin
      reference[18 * word +: 18] = INIT_LOW[20 * word +: 18];
      reference[18 * (1008 + word) +: 18] = INIT_HIGH[20 * word +: 18];
    end
  end

  // device
  wire clock_a = clock_fast;
  wire clock_b = SHARED_CLOCK ? clock_fast : clock_slow;

  reg [17:0] dia = 0, dib = 0;
  reg [13:0] ada = 0, adb = 0;
  reg cea = 0, ceb = 0, ocea = 1, oceb = 1, wea = 0, web = 0, rsta = 0, rstb = 0;
  reg [2:0] csa = 0, csb = 0;
  wire [17:0] doa, dob;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .RESETMODE(RESETMODE), .ASYNC_RESET_RELEASE(RESETMODE),
    .CSDECODE_A(CSDECODE_A), .CSDECODE_B(CSDECODE_B), .GSR("DISABLED"),
    .INITVAL_00(INIT_LOW), .INITVAL_3F(INIT_HIGH)
  ) ram (
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]),
    .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
    .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]),
    .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]),
    .ADA1(ada[1]), .ADA0(ada[0]),
    .CEA(cea), .OCEA(ocea), .CLKA(clock_a), .WEA(wea), .RSTA(rsta), .CSA2(csa[2]), .CSA1(csa[1]), .CSA0(csa[0]),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]),
    .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]),
    .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
    .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]),
    .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]),
    .ADB1(adb[1]), .ADB0(adb[0]),
    .CEB(ceb), .OCEB(oceb), .CLKB(clock_b), .WEB(web), .RSTB(rstb), .CSB2(csb[2]), .CSB1(csb[1]), .CSB0(csb[0]),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

  // expected outputs
  integer sweep = 0;
  integer cycle_a = 0;

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register[0] : latch[0];
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register[1] : latch[1];
  wire [17:0] expected_a = WIDTH_B == 36 ? out_b[17:0] : PDP ? 18'd0 : out_a[17:0];
  wire [17:0] expected_b = WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  function automatic integer word_of(input integer width, input [13:0] address);
    word_of = address >> shift(width);
  endfunction

  function automatic [3:0] enables_of(input integer width, input [13:0] address);
    enables_of = width == 36 ? address[3:0] : width == 18 ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  // one edge of one port, split so that a shared edge reads both ports first
  task automatic port_read(input integer width, input bit reads, input bit writes, input string mode, input bit outreg,
                           input bit enable, input bit output_enable, input bit write, input bit reset, input bit select,
                           input [13:0] address, input [35:0] data, input integer port);
    if (reset) begin
      latch[port] = 0;
      register[port] = 0;
    end else begin
      if (output_enable) register[port] = latch[port];
      if (enable && select) begin
        if (write && writes) begin
          if (mode == "WRITETHROUGH")
            latch[port] = merged(width, word_of(width, address), data, enables_of(width, address));
          else if (mode == "READBEFOREWRITE")
            latch[port] = reference_read(width, word_of(width, address));
        end else if (reads)
          latch[port] = reference_read(width, word_of(width, address));
      end
    end
  endtask

  task automatic port_write(input integer width, input bit writes, input bit enable, input bit write, input bit reset,
                            input bit select, input [13:0] address, input [35:0] data);
    if (!reset && enable && select && write && writes)
      reference_write(width, word_of(width, address), data, enables_of(width, address));
  endtask

  // With a shared clock, both ports read before either writes.
  always @(posedge clock_a) begin
    port_read(WIDTH_A, !PDP, 1'b1, WRITEMODE_A, REGMODE_A == "OUTREG", cea, ocea, wea, rsta,
              csa == decode(CSDECODE_A), ada, PDP ? {dib, dia} : {18'd0, dia}, 0);
    if (SHARED_CLOCK) read_b;
    port_write(WIDTH_A, 1'b1, cea, wea, rsta, csa == decode(CSDECODE_A), ada, PDP ? {dib, dia} : {18'd0, dia});
    if (SHARED_CLOCK) write_b;
  end

  always @(posedge clock_slow)
    if (!SHARED_CLOCK) begin
      read_b;
      write_b;
    end

  task automatic read_b;
    port_read(WIDTH_B, 1'b1, !PDP, WRITEMODE_B, REGMODE_B == "OUTREG", ceb, oceb, web, rstb,
              csb == decode(CSDECODE_B), adb, {18'd0, dib}, 1);
  endtask

  task automatic write_b;
    port_write(WIDTH_B, !PDP, ceb, web, rstb, csb == decode(CSDECODE_B), adb, {18'd0, dib});
  endtask

  // stimulus and checks
  // Three of four accesses fall into the lowest 64 units so that the ports
  // meet, and the address bits below the word address carry noise except
  // where they are write enables.
  function automatic [13:0] random_address(input integer width);
    integer word, words;
    words = width <= 4 ? 64 * (8 / width) : 64 * 9 / width;
    word = $urandom % 4 != 0 ? $urandom % words : $urandom % depth(width);
    random_address = (word << shift(width)) | ($urandom & ((1 << shift(width)) - 1));
  endfunction

  task automatic compare(input string port, input [17:0] actual, input [17:0] expected);
    checks = checks + 1;
    if (actual != 0) nonzero = nonzero + 1;
    if (actual !== expected) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("ERROR %s: DO%s is %05h, expected %05h at %0t", NAME, port, actual, expected, $time);
    end
  endtask

  always @(negedge clock_a) begin
    if (WIDTH_B != 36) compare("A", doa, expected_a);
    cycle_a = cycle_a + 1;
    if (cycle_a >= CYCLES) done <= 1'b1;
    if (sweep < depth(WIDTH_B)) begin
      cea = 0;
    end else begin
      cea = $urandom % 8 != 0;
      wea = PDP ? 1'b1 : $urandom % 2;
      ada = random_address(WIDTH_A);
      dia = $urandom;
      if (PDP) dib = $urandom;
      rsta = USE_RESET && !PDP && $urandom % 64 == 0;
      ocea = $urandom % 4 != 0;
      csa = USE_SELECT && $urandom % 4 == 0 ? $urandom : decode(CSDECODE_A);
    end
  end

  // the first pass of port B reads every word, to see the initial contents
  always @(negedge clock_b) begin
    compare("B", dob, expected_b);
    if (WIDTH_B == 36) compare("A", doa, expected_a);
    if (sweep < depth(WIDTH_B)) begin
      ceb = 1;
      web = 0;
      adb = sweep << shift(WIDTH_B);
      sweep = sweep + 1;
    end else begin
      ceb = $urandom % 8 != 0;
      web = PDP ? 1'b0 : $urandom % 2;
      adb = random_address(WIDTH_B);
      if (!PDP) dib = $urandom;
      rstb = USE_RESET && $urandom % 64 == 0;
      oceb = $urandom % 4 != 0;
      csb = USE_SELECT && $urandom % 4 == 0 ? $urandom : decode(CSDECODE_B);
    end
    // an asynchronous reset clears the output without a clock edge
    if (RESETMODE == "ASYNC" && rstb) begin
      #1;
      compare("B", WIDTH_B == 36 ? doa : dob, 18'd0);
    end
  end

endmodule

module tb_dp16kd;

  reg clock_fast = 1'b0, clock_slow = 1'b0;

  // edges of the two clocks never meet (5 ns steps against 2.5 + 7 k ns)
  always #5 clock_fast = ~clock_fast;
  initial begin
    #2.5;
    forever #7 clock_slow = ~clock_slow;
  end

  localparam [319:0] PATTERN_LOW = 320'h3a5c1_0f00f_ffff1_12345_2aaaa_15555_00001_20000_3ffff_0c0c3_1b6db_24924_38e38_071c7_2d2d2_16969;
  localparam [319:0] PATTERN_HIGH = 320'h1e1e1_2f0f0_3c3c3_0ff00_11111_22222_33333_3fffe_00002_25a5a_1a5a5_30303_0c0c0_3f03f_00fc0_2468a;

  localparam integer CASES = 12;
  wire [CASES-1:0] done;
  wire [32*CASES-1:0] errors, checks, nonzero;

  dp16kd_case #(.NAME("pdp36_sync"), .WIDTH_A(36), .WIDTH_B(36), .USE_RESET(1), .INIT_LOW(PATTERN_LOW),
                .INIT_HIGH(PATTERN_HIGH))
    pdp36_sync (clock_fast, clock_slow, done[0], errors[0 +: 32], checks[0 +: 32], nonzero[0 +: 32]);
  dp16kd_case #(.NAME("pdp36_async"), .WIDTH_A(36), .WIDTH_B(36), .RESETMODE("ASYNC"), .USE_RESET(1))
    pdp36_async (clock_fast, clock_slow, done[1], errors[32 +: 32], checks[32 +: 32], nonzero[32 +: 32]);
  dp16kd_case #(.NAME("dp18_before"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
                .RESETMODE("ASYNC"), .INIT_LOW(PATTERN_HIGH), .INIT_HIGH(PATTERN_LOW))
    dp18_before (clock_fast, clock_slow, done[2], errors[64 +: 32], checks[64 +: 32], nonzero[64 +: 32]);
  dp16kd_case #(.NAME("dp18_shared"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"), .SHARED_CLOCK(1),
                .USE_RESET(1))
    dp18_shared (clock_fast, clock_slow, done[3], errors[96 +: 32], checks[96 +: 32], nonzero[96 +: 32]);
  dp16kd_case #(.NAME("dp9_before"), .WIDTH_A(9), .WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"),
                .WRITEMODE_B("READBEFOREWRITE"), .INIT_LOW(PATTERN_LOW))
    dp9_before (clock_fast, clock_slow, done[4], errors[128 +: 32], checks[128 +: 32], nonzero[128 +: 32]);
  dp16kd_case #(.NAME("dp9_18"), .WIDTH_A(9), .WIDTH_B(18), .WRITEMODE_A("READBEFOREWRITE"),
                .WRITEMODE_B("READBEFOREWRITE"), .INIT_HIGH(PATTERN_HIGH))
    dp9_18 (clock_fast, clock_slow, done[5], errors[160 +: 32], checks[160 +: 32], nonzero[160 +: 32]);
  dp16kd_case #(.NAME("pdp36_9"), .WIDTH_A(36), .WIDTH_B(9), .USE_RESET(1), .INIT_LOW(PATTERN_LOW))
    pdp36_9 (clock_fast, clock_slow, done[6], errors[192 +: 32], checks[192 +: 32], nonzero[192 +: 32]);
  dp16kd_case #(.NAME("pdp36_18"), .WIDTH_A(36), .WIDTH_B(18))
    pdp36_18 (clock_fast, clock_slow, done[7], errors[224 +: 32], checks[224 +: 32], nonzero[224 +: 32]);
  dp16kd_case #(.NAME("dp1_4"), .WIDTH_A(1), .WIDTH_B(4), .WRITEMODE_A("WRITETHROUGH"),
                .WRITEMODE_B("READBEFOREWRITE"), .INIT_LOW(PATTERN_LOW))
    dp1_4 (clock_fast, clock_slow, done[8], errors[256 +: 32], checks[256 +: 32], nonzero[256 +: 32]);
  dp16kd_case #(.NAME("dp2_18"), .WIDTH_A(2), .WIDTH_B(18), .INIT_LOW(PATTERN_HIGH))
    dp2_18 (clock_fast, clock_slow, done[9], errors[288 +: 32], checks[288 +: 32], nonzero[288 +: 32]);
  dp16kd_case #(.NAME("dp18_9_outreg"), .WIDTH_A(18), .WIDTH_B(9), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .WRITEMODE_A("WRITETHROUGH"), .CSDECODE_A("0b101"), .CSDECODE_B("0b010"), .USE_SELECT(1),
                .USE_RESET(1))
    dp18_9_outreg (clock_fast, clock_slow, done[10], errors[320 +: 32], checks[320 +: 32], nonzero[320 +: 32]);
  dp16kd_case #(.NAME("pdp36_4"), .WIDTH_A(36), .WIDTH_B(4), .REGMODE_B("OUTREG"), .INIT_HIGH(PATTERN_LOW))
    pdp36_4 (clock_fast, clock_slow, done[11], errors[352 +: 32], checks[352 +: 32], nonzero[352 +: 32]);

  // every case must have compared enough words that were not zero
  initial begin
    integer total;
    wait (&done);
    #20;
    total = 0;
    for (int index = 0; index < CASES; index++) begin
      $display("case %0d: %0d checks, %0d not zero, %0d errors", index, checks[32 * index +: 32],
               nonzero[32 * index +: 32], errors[32 * index +: 32]);
      total = total + errors[32 * index +: 32];
      if (checks[32 * index +: 32] < 10000 || nonzero[32 * index +: 32] < 2000) begin
        $display("ERROR case %0d checked too little", index);
        total = total + 1;
      end
    end
    if (total == 0) $display("PASS tb_dp16kd");
    else $display("FAIL tb_dp16kd");
    $finish;
  end

endmodule
