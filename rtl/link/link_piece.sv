module link_piece
  import rrs_pkg::*;
  import link_crc_pkg::*;
(
  input  logic         clk_link_rx,
  input  logic         rst_link_rx,
  input  logic         core_reset,

  input  logic [3:0]   next_code,
  input  logic [8:0]   next_tag,
  input  logic         stream_valid,
  input  logic [3:0]   stream_code,
  input  logic [63:0]  stream_word,

  input  logic         issue_valid,
  input  issue_t       issue,
  output logic         issue_ready,
  output logic         request_valid,
  output issue_t       request,
  input  logic         request_ready,

  output logic [7:0]   ro_we,
  output logic [11:0]  ro_waddr,
  output logic [71:0]  ro_wdata,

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

  // stage A is the decoder output
  logic a_header, a_payload, a_trailer;

  assign a_header  = stream_valid && stream_code == FC_HEADER;
  assign a_payload = stream_valid && stream_code == FC_PAYLOAD;
  assign a_trailer = stream_valid && stream_code == FC_TRAILER;

  // tag table copy
  (* no_rw_check *) entry_t table_ram [512];
  entry_t     table_read;
  entry_t     table_entry;
  logic       read_closed;
  logic       entry_closed;
  logic       lookup;
  logic       clearing;
  logic [8:0] clear_address;
  logic       table_we;
  logic [8:0] table_waddr;
  entry_t     table_wdata;
  logic       pending;

  // The table is read from the decoder's input, a cycle ahead of stage A,
  // and its output is registered once more, because the EBR has no output
  // register here and its clock-to-output delay fills most of a cycle. An
  // issue is written only when no header is being looked up, so an issue
  // never meets a lookup in the RAM. The request leaves a cycle later.
  assign lookup = next_code == FC_HEADER;
  assign issue_ready = !rst_link_rx && !core_reset && !clearing && !pending && !lookup;

  always_comb begin
    table_we    = clearing || (issue_valid && issue_ready);
    table_waddr = clearing ? clear_address : issue.tag;
    table_wdata = clearing ? '0 : '{open: 1'b1, gen: issue.gen, epoch: issue.epoch,
                                    words: issue.words};
  end

  always_ff @(posedge clk_link_rx)
    if (table_we)
      table_ram[table_waddr] <= table_wdata;

  // A lookup during a clear can read an entry that is not cleared yet, or
  // the address being cleared, so its entry is taken as closed. The flag is
  // applied at the compare and not on the EBR output, which is the slowest
  // path of the unit.
  always_ff @(posedge clk_link_rx) begin
    table_read   <= table_ram[next_tag];
    read_closed  <= clearing || core_reset;
    table_entry  <= table_read;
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

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx)
      pending <= 1'b0;
    else if (issue_valid && issue_ready)
      pending <= 1'b1;
    else if (request_ready)
      pending <= 1'b0;

  always_ff @(posedge clk_link_rx)
    if (issue_valid && issue_ready)
      request <= issue;

  assign request_valid = pending;

  // stage B
  logic        b_header, b_payload, b_trailer;
  logic [63:0] b_word;
  logic [15:0] b_check;
  logic        b_crc_ok;
  logic [31:0] crc;
  logic [5:0]  b_payload_count;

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
    b_word   <= stream_word;
    b_check  <= crc16_header(stream_word[47:0]);
    b_crc_ok <= ~crc == stream_word[31:0] && stream_word[63:32] == '0;

    if (a_header)
      crc <= 32'hFFFFFFFF;
    else if (a_payload)
      crc <= crc32_word(crc, stream_word);

    if (a_header)
      b_payload_count <= '0;
    else if (a_payload)
      b_payload_count <= b_payload_count + 6'd1;
  end

  // stage C: header decision, ECC
  logic        c_header, c_payload;
  logic        c_header_ok;
  logic        c_entry_match;
  logic [25:0] c_word;
  logic [11:0] c_base;
  logic [71:0] c_code;
  logic [71:0] b_code;
  logic [6:0]  b_range_end;

  ecc_encode encoder (
    .data (b_word),
    .code (b_code)
  );

  assign b_range_end = {1'b0, b_word[19:14]} + {1'b0, b_word[25:20]};

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      c_header  <= 1'b0;
      c_payload <= 1'b0;
    end else begin
      c_header  <= b_header;
      c_payload <= b_payload;
    end

  always_ff @(posedge clk_link_rx) begin
    c_word        <= b_word[25:0];
    c_code        <= b_code;
    c_header_ok   <= b_check == b_word[63:48] && b_word[47:26] == '0;
    c_entry_match <= table_entry.open && !entry_closed &&
                     table_entry.gen == b_word[11:9] && table_entry.epoch == b_word[13:12] &&
                     b_word[25:20] != '0 && b_range_end <= {1'b0, table_entry.words};
    c_base        <= {b_word[5:0], 5'd0} + {3'd0, b_word[5:0], 3'd0} + {6'd0, b_word[19:14]};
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

  // write bus, two registers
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
    w1_wdata <= c_code;
    ro_waddr <= w1_waddr;
    ro_wdata <= w1_wdata;
  end

  // The event is formed while the trailer is in stage B and the last payload
  // word in stage C, so it reaches the FIFO with the last RAM write.
  logic         w1_event_valid;
  piece_event_t w1_event;

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      w1_event_valid <= 1'b0;
      event_valid    <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      w1_event_valid <= b_trailer;
      event_valid    <= w1_event_valid;
      framing_error  <= b_trailer && piece_header_ok && b_payload_count != piece_count;
    end

  always_ff @(posedge clk_link_rx) begin
    w1_event <= '{kind: piece_kind, tag: piece_tag, gen: piece_gen, epoch: piece_epoch,
                  offset: piece_offset, count: piece_count,
                  crc_ok: piece_kind == EV_PIECE && b_crc_ok};
    event_data <= w1_event;
  end

endmodule
