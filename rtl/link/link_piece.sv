module link_piece
  import rrs_pkg::*;
  import link_crc_pkg::*;
(
  input  logic         clk_link_rx,
  input  logic         rst_link_rx,
  input  logic         core_reset,

  input  logic [3:0]   aligned_code,
  input  logic [63:0]  aligned_word,
  input  logic         stream_valid,
  input  logic [3:0]   stream_code,
  input  logic [63:0]  stream_word,

  input  logic         issue_valid,
  input  issue_t       issue,
  output logic         issue_ready,
  output logic         request_valid,
  output issue_t       request,
  input  logic         request_ready,

  output logic [7:0]       ro_we,
  output logic [1:0][11:0] ro_waddr,
  output logic [1:0][71:0] ro_wdata,

  output logic         event_valid,
  output piece_event_t event_data,

  output logic         framing_error
);

  typedef struct packed {
    logic       open;
    logic [2:0] gen;
    logic [1:0] epoch;
    logic [5:0] words;
  } entry_t;

  // handover from the deskew
  // The trainer's aligned word is taken a cycle ahead of its output register
  // and registered here, in step with that register, so the decoder's input
  // and next_word hold the same word. The route from the trainer then ends at
  // a flip-flop. From its output register it ran into the CRC data part,
  // 6.41 ns for one net on seed 4 at af0bf28.
  logic [3:0]  next_code;
  logic [63:0] next_word;

  always_ff @(posedge clk_link_rx) begin
    next_code <= aligned_code;
    next_word <= aligned_word;
  end

  // stage A is the decoder output
  logic a_header, a_payload, a_trailer;

  assign a_header  = stream_valid && stream_code == FC_HEADER;
  assign a_payload = stream_valid && stream_code == FC_PAYLOAD;
  assign a_trailer = stream_valid && stream_code == FC_TRAILER;

  // tag table copy
  entry_t     table_entry;
  logic       read_closed;
  logic       entry_closed;
  logic       lookup;
  logic       clearing;
  logic [8:0] clear_address;
  logic       table_we;
  logic [8:0] table_waddr;
  entry_t     table_wdata;

  // An issue waits in a holding register, is written into the table from
  // there, and then leaves from the same register as the read request, so
  // the FIFO handshake never reaches the RAM's write enable in one cycle. The
  // table is read from the decoder's input, a cycle ahead of stage A, and the
  // EBR's own output register holds the entry for stage B, because the
  // clock-to-output delay of an unregistered EBR fills most of a cycle. Yosys
  // does not map that register, so the block is instantiated. An issue is
  // written only when no header is being looked up, so an issue never meets a
  // lookup in the RAM.
  logic   held;
  logic   written;
  logic   issue_write;
  issue_t hold;

  assign lookup      = next_code == FC_HEADER;
  assign issue_write = held && !written && !clearing && !core_reset && !lookup;

  // issue_ready is a flip-flop, so that neither the reset nor core_reset
  // reaches the read side of the issue FIFO through logic. It follows
  // core_reset a cycle late, and an issue taken in that cycle is dropped
  // from the holding register.
  always_ff @(posedge clk_link_rx or posedge rst_link_rx)
    if (rst_link_rx)
      issue_ready <= 1'b0;
    else
      issue_ready <= !core_reset && !held && !(issue_valid && issue_ready);

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      held    <= 1'b0;
      written <= 1'b0;
    end else if (written) begin
      if (request_ready) begin
        held    <= 1'b0;
        written <= 1'b0;
      end
    end else if (held) begin
      if (issue_write)
        written <= 1'b1;
      else if (core_reset)
        held <= 1'b0;
    end else if (issue_valid && issue_ready)
      held <= 1'b1;

  always_ff @(posedge clk_link_rx)
    if (!held)
      hold <= issue;

  // The request leaves from a copy of the holding register that loads on
  // every edge, so no enable reaches it and it can sit by the request FIFO
  // while the holding register stays by the tag table. The copy settles a
  // cycle after the holding register, and written is set no earlier than
  // that. With the holding register driving the request FIFO itself, its
  // load enable took up to 6.55 ns, and a slice there moved the miss to the
  // slice's own enable.
  assign request_valid = written;

  always_ff @(posedge clk_link_rx)
    request <= hold;

  always_comb begin
    table_we    = clearing || issue_write;
    table_waddr = clearing ? clear_address : hold.tag;
    table_wdata = clearing ? '0 : '{open: 1'b1, gen: hold.gen, epoch: hold.epoch,
                                    words: hold.words};
  end

  // 1024 x 18 on both ports, the tag in address bits 12 to 4 and both byte
  // enables of port A (bits 1 and 0) set
  logic [13:0] table_write_address;
  logic [13:0] table_read_address;
  logic [17:0] table_in;

  // port A output and the top bits of port B are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] table_out;
  logic [17:0] table_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_write_address = {1'b0, table_waddr, 4'b0011};
  assign table_read_address  = {1'b0, next_word[8:0], 4'b0000};
  assign table_in            = 18'(table_wdata);
  assign table_entry         = table_out[$bits(entry_t)-1:0];

  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .GSR                 ("AUTO")
  ) table_ram (
    .CLKA (clk_link_rx), .CEA (1'b1), .OCEA (1'b1), .WEA (table_we), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (table_write_address[13]), .ADA12 (table_write_address[12]),
    .ADA11 (table_write_address[11]), .ADA10 (table_write_address[10]),
    .ADA9 (table_write_address[9]), .ADA8 (table_write_address[8]),
    .ADA7 (table_write_address[7]), .ADA6 (table_write_address[6]),
    .ADA5 (table_write_address[5]), .ADA4 (table_write_address[4]),
    .ADA3 (table_write_address[3]), .ADA2 (table_write_address[2]),
    .ADA1 (table_write_address[1]), .ADA0 (table_write_address[0]),
    .DIA17 (table_in[17]), .DIA16 (table_in[16]), .DIA15 (table_in[15]), .DIA14 (table_in[14]),
    .DIA13 (table_in[13]), .DIA12 (table_in[12]), .DIA11 (table_in[11]), .DIA10 (table_in[10]),
    .DIA9 (table_in[9]), .DIA8 (table_in[8]), .DIA7 (table_in[7]), .DIA6 (table_in[6]),
    .DIA5 (table_in[5]), .DIA4 (table_in[4]), .DIA3 (table_in[3]), .DIA2 (table_in[2]),
    .DIA1 (table_in[1]), .DIA0 (table_in[0]),
    .CLKB (clk_link_rx), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (table_read_address[13]), .ADB12 (table_read_address[12]),
    .ADB11 (table_read_address[11]), .ADB10 (table_read_address[10]),
    .ADB9 (table_read_address[9]), .ADB8 (table_read_address[8]),
    .ADB7 (table_read_address[7]), .ADB6 (table_read_address[6]),
    .ADB5 (table_read_address[5]), .ADB4 (table_read_address[4]),
    .ADB3 (table_read_address[3]), .ADB2 (table_read_address[2]),
    .ADB1 (table_read_address[1]), .ADB0 (table_read_address[0]),
    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
    .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
    .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
    .DOB17 (table_out[17]), .DOB16 (table_out[16]), .DOB15 (table_out[15]),
    .DOB14 (table_out[14]), .DOB13 (table_out[13]), .DOB12 (table_out[12]),
    .DOB11 (table_out[11]), .DOB10 (table_out[10]), .DOB9 (table_out[9]), .DOB8 (table_out[8]),
    .DOB7 (table_out[7]), .DOB6 (table_out[6]), .DOB5 (table_out[5]), .DOB4 (table_out[4]),
    .DOB3 (table_out[3]), .DOB2 (table_out[2]), .DOB1 (table_out[1]), .DOB0 (table_out[0]),
    .DOA17 (table_unused[17]), .DOA16 (table_unused[16]), .DOA15 (table_unused[15]),
    .DOA14 (table_unused[14]), .DOA13 (table_unused[13]), .DOA12 (table_unused[12]),
    .DOA11 (table_unused[11]), .DOA10 (table_unused[10]), .DOA9 (table_unused[9]),
    .DOA8 (table_unused[8]), .DOA7 (table_unused[7]), .DOA6 (table_unused[6]),
    .DOA5 (table_unused[5]), .DOA4 (table_unused[4]), .DOA3 (table_unused[3]),
    .DOA2 (table_unused[2]), .DOA1 (table_unused[1]), .DOA0 (table_unused[0])
  );

  // A lookup during a clear can read an entry that is not cleared yet, or
  // the address being cleared, so its entry is taken as closed. The flag is
  // applied at the compare and not on the EBR output, which is the slowest
  // path of the unit.
  always_ff @(posedge clk_link_rx) begin
    read_closed  <= clearing || core_reset;
    entry_closed <= read_closed;
  end

  // A retrain resets the domain, which closes every tag before training ends.
  // A core reset closes them too, because the epoch alone wraps after four
  // core resets while the shelf controller can still hold the old reads.
  always_ff @(posedge clk_link_rx)
    if (rst_link_rx || core_reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (&clear_address)
        clearing <= 1'b0;
    end

  // Terms formed from the decoder's input. The header check and the data
  // part of the payload CRC are linear, so each is formed in parts and summed
  // a stage later. The initial value of the header check enters both halves
  // and is taken out of the upper one again.
  logic [3:0][31:0] a_data_part;
  logic [15:0]      a_check_low;
  logic [15:0]      a_check_high;
  logic             a_header_zero;
  logic             a_trailer_zero;

  always_ff @(posedge clk_link_rx) begin
    for (int q = 0; q < 4; q++)
      a_data_part[q] <= crc32_data(next_word & (64'hFFFF << 16 * q));
    a_check_low    <= crc16_header({24'd0, next_word[23:0]});
    a_check_high   <= crc16_header({next_word[47:24], 24'd0}) ^ crc16_header('0);
    a_header_zero  <= next_word[47:26] == '0;
    a_trailer_zero <= next_word[63:32] == '0;
  end

  // stage B
  logic        b_header, b_payload, b_trailer;
  logic [63:0] b_word;
  logic        b_header_ok;
  logic [31:0] b_data_crc;
  logic        b_trailer_zero;
  logic [5:0]  b_payload_count;
  logic [6:0]  b_range_end;
  logic        b_count_zero;
  logic [11:0] b_slot_base;

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      b_header  <= 1'b0;
      b_payload <= 1'b0;
      b_trailer <= 1'b0;
    end else begin
      b_header  <= a_header;
      b_payload <= a_payload;
      b_trailer <= a_trailer;
    end

  always_ff @(posedge clk_link_rx) begin
    b_word         <= stream_word;
    b_header_ok    <= (a_check_low ^ a_check_high) == stream_word[63:48] && a_header_zero;
    b_data_crc     <= a_data_part[0] ^ a_data_part[1] ^ a_data_part[2] ^ a_data_part[3];
    b_trailer_zero <= a_trailer_zero;
    b_range_end    <= {1'b0, stream_word[19:14]} + {1'b0, stream_word[25:20]};
    b_count_zero   <= stream_word[25:20] == '0;
    b_slot_base    <= {1'b0, stream_word[5:0], 5'd0} + {3'd0, stream_word[5:0], 3'd0};

    if (a_header)
      b_payload_count <= '0;
    else if (a_payload)
      b_payload_count <= b_payload_count + 6'd1;
  end

  // stage C: header checks in parts, ECC
  logic        c_header, c_payload;
  logic        c_header_ok;
  logic        c_open;
  logic        c_generation_ok;
  logic        c_range_ok;
  logic [31:0] c_word;
  logic [11:0] c_base;
  logic [63:0] c_data;

  // The ECC check bits take two steps from stage A to C, because the encoder
  // took four levels in one.
  logic [7:0] c_check;

  ecc_check_staged encoder (
    .clk_link_rx (clk_link_rx),
    .data        (stream_word),
    .check       (c_check)
  );

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      c_header  <= 1'b0;
      c_payload <= 1'b0;
    end else begin
      c_header  <= b_header;
      c_payload <= b_payload;
    end

  always_ff @(posedge clk_link_rx) begin
    c_word          <= b_word[31:0];
    c_data          <= b_word;
    c_header_ok     <= b_header_ok;
    c_open          <= table_entry.open && !entry_closed;
    c_generation_ok <= table_entry.gen == b_word[11:9] && table_entry.epoch == b_word[13:12];
    c_range_ok      <= !b_count_zero && b_range_end <= {1'b0, table_entry.words};
    c_base          <= b_slot_base + {6'd0, b_word[19:14]};
  end

  // payload CRC, compared with the trailer while the trailer is in stage C
  // The CRC is a unit of its own, which Yosys keeps apart, so that ABC maps
  // its loop against its own depth and not against the deepest path of the
  // piece checks.
  logic [3:0] crc_match;
  logic       c_trailer_zero;
  logic       trailer_zero;

  piece_crc payload_crc (
    .clk_link_rx (clk_link_rx),
    .header      (b_header),
    .data_part   (b_data_crc),
    .trailer     (c_word),
    .match       (crc_match)
  );

  always_ff @(posedge clk_link_rx) begin
    c_trailer_zero <= b_trailer_zero;
    trailer_zero   <= c_trailer_zero;
  end

  // piece context, valid from the cycle after the header leaves stage C
  logic        piece_write;
  logic        piece_header_ok;
  event_kind_e piece_kind;
  logic [8:0]  piece_tag;
  logic [2:0]  piece_gen;
  logic [1:0]  piece_epoch;
  logic [5:0]  piece_offset;
  logic [5:0]  piece_count;
  logic [11:0] write_address;
  logic        c_entry_match;

  assign c_entry_match = c_open && c_generation_ok && c_range_ok;

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      piece_write     <= 1'b0;
      piece_header_ok <= 1'b0;
    end else if (c_header) begin
      piece_write     <= c_header_ok && c_entry_match;
      piece_header_ok <= c_header_ok;
    end

  always_ff @(posedge clk_link_rx)
    if (c_header) begin
      piece_kind    <= !c_header_ok ? EV_HEADER : c_entry_match ? EV_PIECE : EV_STALE;
      piece_tag     <= c_word[8:0];
      piece_gen     <= c_word[11:9];
      piece_epoch   <= c_word[13:12];
      piece_offset  <= c_word[19:14];
      piece_count   <= c_word[25:20];
      write_address <= c_base;
    end else if (c_payload)
      write_address <= write_address + 12'd1;

  // write bus
  // W2 has one copy per half of the die (slices 0 to 3 and 4 to 7), and each
  // slice registers its half's copy again beside its RAMs, so no bus net spans
  // the die in one cycle. keep stops Yosys from merging the two W2 copies.
  logic [7:0]  w1_we;
  logic [11:0] w1_waddr;
  logic [71:0] w1_wdata;

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      w1_we <= '0;
      ro_we <= '0;
    end else begin
      w1_we <= (c_payload && piece_write) ? 8'(1 << piece_tag[8:6]) : '0;
      ro_we <= w1_we;
    end

  always_ff @(posedge clk_link_rx) begin
    w1_waddr <= write_address;
    w1_wdata <= {c_check, c_data};
  end

  (* keep *)
  always_ff @(posedge clk_link_rx)
    for (int h = 0; h < 2; h++) begin
      ro_waddr[h] <= w1_waddr;
      ro_wdata[h] <= w1_wdata;
    end

  // The event is formed while the trailer is in stage B and the last payload
  // word in stage C. It passes four registers, as the data does with the
  // slice's own register and that of the RAM pair, so it enters the FIFO on
  // the edge that writes the last word into the RAM, and a stopped link clock
  // stops both together.
  logic         w1_event_valid;
  logic         w2_event_valid;
  logic         w3_event_valid;
  piece_event_t w1_event;
  piece_event_t w2_event;
  piece_event_t w3_event;

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      w1_event_valid <= 1'b0;
      w2_event_valid <= 1'b0;
      w3_event_valid <= 1'b0;
      event_valid    <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      w1_event_valid <= b_trailer;
      w2_event_valid <= w1_event_valid;
      w3_event_valid <= w2_event_valid;
      event_valid    <= w3_event_valid;
      framing_error  <= b_trailer && piece_header_ok && b_payload_count != piece_count;
    end

  // the trailer result joins in W3
  always_ff @(posedge clk_link_rx) begin
    w1_event <= '{kind: piece_kind, tag: piece_tag, gen: piece_gen, epoch: piece_epoch,
                  offset: piece_offset, count: piece_count, crc_ok: piece_kind == EV_PIECE};
    w2_event        <= w1_event;
    w3_event        <= w2_event;
    w3_event.crc_ok <= w2_event.crc_ok && &crc_match && trailer_zero;
    event_data      <= w3_event;
  end

endmodule
