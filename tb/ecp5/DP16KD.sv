`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter CEAMUX = "CEA",
  parameter CEBMUX = "CEB",
  parameter OCEAMUX = "OCEA",
  parameter OCEBMUX = "OCEB",
  parameter WEAMUX = "WEA",
  parameter WEBMUX = "WEB",
  parameter RSTAMUX = "RSTA",
  parameter RSTBMUX = "RSTB",
  parameter GSR = "ENABLED",
  parameter integer WID = 0,
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // A 36-bit port A makes the block pseudo dual-port: port A writes 36 bits
  // with ADA[3:0] as its four 9-bit write enables, and port B reads them out
  // with the low half on DOA and the high half on DOB.
  localparam bit PDP = DATA_WIDTH_A == 36;
  localparam bit SYNC_RESET = RESETMODE == "SYNC";

  function automatic bit width_valid(input integer width, input bit wide);
    width_valid = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || (wide && width == 36);
  endfunction

  function automatic integer address_shift(input integer width);
    case (width)
      1:       address_shift = 0;
      2:       address_shift = 1;
      4:       address_shift = 2;
      9:       address_shift = 3;
      18:      address_shift = 4;
      default: address_shift = 5;
    endcase
  endfunction

  // CSDECODE is written "0bXYZ" with X compared against CS2
  function automatic [2:0] chip_select(input [39:0] decode);
    chip_select = {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  // parameter checks
  initial begin
    if (!width_valid(DATA_WIDTH_A, 1'b1) || !width_valid(DATA_WIDTH_B, PDP))
      $fatal(1, "DP16KD %m: unsupported widths %0d/%0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD %m: unsupported REGMODE");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: unsupported RESETMODE");
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE" ||
        WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      $fatal(1, "DP16KD %m: unsupported WRITEMODE");
  end

  // storage as 2,048 units of 9 bits
  // Widths of 1, 2 and 4 use bits 7:0 of each unit, the lowest address in
  // bits 0 and up. Wider words take consecutive units, the lowest data bits
  // in the lowest unit.
  reg [8:0] mem [0:2047];

  localparam [20479:0] INITVALS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  integer word;

  initial
    for (word = 0; word < 1024; word = word + 1) begin
      mem[2 * word] = INITVALS[20 * word +: 9];
      mem[2 * word + 1] = INITVALS[20 * word + 9 +: 9];
    end

  function automatic [35:0] read_word(input integer width, input [13:0] address);
    integer index, lanes;
    reg [8:0] unit;
    begin
      index = address >> address_shift(width);
      read_word = 36'd0;
      if (width <= 4) begin
        lanes = 8 / width;
        unit = mem[index / lanes] >> (index % lanes * width);
        read_word[3:0] = unit[3:0] & ((4'd1 << width) - 4'd1);
      end else begin
        index = index * (width / 9);
        read_word[8:0] = mem[index];
        if (width >= 18) read_word[17:9] = mem[index + 1];
        if (width == 36) read_word[35:18] = {mem[index + 3], mem[index + 2]};
      end
    end
  endfunction

  // word after a write, for WRITETHROUGH
  function automatic [35:0] merge_word(input integer width, input [35:0] old, input [35:0] data, input [3:0] units);
    integer lane;
    begin
      merge_word = old;
      if (width <= 4)
        merge_word[3:0] = data[3:0] & ((4'd1 << width) - 4'd1);
      else
        for (lane = 0; lane < 4; lane = lane + 1)
          if (units[lane]) merge_word[9 * lane +: 9] = data[9 * lane +: 9];
    end
  endfunction

  // pins of both ports
  wire [1:0] clock = {CLKB ^ (CLKBMUX == "INV"), CLKA ^ (CLKAMUX == "INV")};
  wire [1:0] enable = {CEB ^ (CEBMUX == "INV"), CEA ^ (CEAMUX == "INV")};
  wire [1:0] output_enable = {OCEB ^ (OCEBMUX == "INV"), OCEA ^ (OCEAMUX == "INV")};
  wire [1:0] write_enable = {WEB ^ (WEBMUX == "INV"), WEA ^ (WEAMUX == "INV")};
  wire [1:0] reset = {RSTB ^ (RSTBMUX == "INV"), RSTA ^ (RSTAMUX == "INV")};
  wire [1:0] selected = {{CSB2, CSB1, CSB0} == chip_select(CSDECODE_B), {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A)};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [27:0] address = {{ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0}, {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0}};
  wire [71:0] write_data = {18'd0, data_b, PDP ? data_b : 18'd0, data_a};
  wire [71:0] read_data;

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : ports
      localparam integer WIDTH = port ? DATA_WIDTH_B : DATA_WIDTH_A;
      localparam bit OUTREG = port ? REGMODE_B == "OUTREG" : REGMODE_A == "OUTREG";
      localparam bit THROUGH = port ? WRITEMODE_B == "WRITETHROUGH" : WRITEMODE_A == "WRITETHROUGH";
      localparam bit BEFORE = port ? WRITEMODE_B == "READBEFOREWRITE" : WRITEMODE_A == "READBEFOREWRITE";
      localparam bit READS = !(PDP && port == 0);
      localparam bit WRITES = !(PDP && port == 1);
      localparam integer LANES = WIDTH <= 4 ? 8 / WIDTH : 1;

      wire [13:0] port_address = address[14 * port +: 14];
      wire [35:0] data = write_data[36 * port +: 36];
      wire [13:0] index = port_address >> address_shift(WIDTH);
      wire [10:0] unit = WIDTH <= 4 ? index / LANES : index * (WIDTH / 9);
      wire [8:0] lane_mask = ((9'd1 << WIDTH) - 9'd1) << (index % LANES * WIDTH);
      wire [8:0] lane_data = data[8:0] << (index % LANES * WIDTH);

      // 9-bit write enables: ADx[1:0] at 18 bits, ADA[3:0] at 36 bits
      wire [3:0] units_written = WIDTH == 36 ? port_address[3:0] : WIDTH == 18 ? {2'b00, port_address[1:0]} : 4'b0001;

      reg [35:0] latch = 36'd0;
      reg [35:0] out_register = 36'd0;
      wire clear = !SYNC_RESET && reset[port];

      // A synchronous reset does not need CE and blocks the write of its
      // cycle, as the Yosys memory library for this block assumes.
      always @(posedge clock[port] or posedge clear)
        if (clear || reset[port]) begin
          latch <= 36'd0;
          out_register <= 36'd0;
        end else begin
          if (output_enable[port])
            out_register <= latch;
          if (enable[port] && selected[port]) begin
            if (write_enable[port] && WRITES) begin
              if (WIDTH <= 4)
                mem[unit] <= mem[unit] & ~lane_mask | lane_data & lane_mask;
              else begin
                if (units_written[0]) mem[unit] <= data[8:0];
                if (WIDTH >= 18 && units_written[1]) mem[unit + 1] <= data[17:9];
                if (WIDTH == 36 && units_written[2]) mem[unit + 2] <= data[26:18];
                if (WIDTH == 36 && units_written[3]) mem[unit + 3] <= data[35:27];
              end
              if (THROUGH)
                latch <= merge_word(WIDTH, read_word(WIDTH, port_address), data, units_written);
              else if (BEFORE)
                latch <= read_word(WIDTH, port_address);
            end else if (READS)
              latch <= read_word(WIDTH, port_address);
          end
        end

      assign read_data[36 * port +: 36] = OUTREG ? out_register : latch;
    end
  endgenerate

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_data[53:36] : PDP ? 18'd0 : read_data[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_data[71:54] : read_data[53:36];

endmodule
/* verilator lint_restore */
