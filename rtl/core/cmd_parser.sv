module cmd_parser
  import rrs_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core,

  input  logic        rxf_valid,
  input  logic [31:0] rxf_data,
  input  logic        rxf_last,
  output logic        rxf_ready,

  input  logic       enable,
  input  logic       port_enable,
  input  logic       link_up,

  output logic        cmd_valid,
  output logic [35:0] cmd_word,
  input  logic        cmd_take,

  output logic       reject_valid,
  output reject_t    reject,
  input  logic       reject_ready,

  input  logic       cmd_closed,
  output logic [5:0] open_count,

  output logic       cmd_accepted,
  output logic       cmd_rejected,
  output logic       rx_dropped
);

  // command table
  // Each frame is written at the write entry as it arrives and the entry is kept
  // only if the command is accepted. 64 entries of 8 words fill one 512x36 block,
  // so the entry under construction never overlaps the up to 32 entries that are
  // still waiting to be read.
  logic [31:0] table_ram [0:511];
  logic [5:0]  write_entry;
  logic [5:0]  read_entry;
  logic        table_we;
  logic [8:0]  table_waddr;
  logic [8:0]  table_raddr;
  logic [31:0] table_rdata;

  always_ff @(posedge clk_core) begin
    if (table_we)
      table_ram[table_waddr] <= rxf_data;
    table_rdata <= table_ram[table_raddr];
  end

  // frame intake
  logic        frame_beat;
  logic [3:0]  word_count;
  logic        frame_end;
  logic        is_read;
  logic        format_bad;
  logic [47:0] source_mac;
  logic [15:0] cid;

  assign frame_beat  = rxf_valid && rxf_ready;
  assign frame_end   = frame_beat && rxf_last;
  assign table_we    = frame_beat && !word_count[3];
  assign table_waddr = {write_entry, word_count[2:0]};

  always_ff @(posedge clk_core) begin
    if (rst_core)
      rxf_ready <= 1'b0;
    else
      rxf_ready <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      word_count <= '0;
    end else if (frame_beat) begin
      if (rxf_last)
        word_count <= '0;
      else if (!word_count[3])
        word_count <= word_count + 4'd1;
    end
  end

  // field checks, one word at a time
  always_ff @(posedge clk_core) begin
    if (frame_beat) begin
      case (word_count)
        4'd1: source_mac[47:32] <= rxf_data[15:0];
        4'd2: source_mac[31:0] <= rxf_data;
        4'd3: begin
          is_read    <= rxf_data[15:8] == {VERSION, TYPE_READ};
          format_bad <= rxf_data[1:0] == 2'd3;
        end
        4'd4: begin
          cid <= rxf_data[31:16];
          if (rxf_data[15:0] != 16'd0)
            format_bad <= 1'b1;
        end
        4'd6: if (rxf_data[15:0] == 16'd0)
          format_bad <= 1'b1;
        default: ;
      endcase
    end
  end

  // verdict at the last word
  // A frame that ends at any word other than the eighth cannot come from the MAC
  // and is dropped like a foreign frame type.
  logic    whole_frame;
  logic    table_full;
  logic    reject_full;
  logic    verdict_accept;
  logic    verdict_reject;
  logic    verdict_drop;
  status_e verdict_status;

  assign whole_frame = word_count == 4'd7;
  assign table_full  = open_count[5];

  always_comb begin
    verdict_accept = 1'b0;
    verdict_reject = 1'b0;
    verdict_drop   = 1'b0;
    verdict_status = ST_MALFORMED;
    if (frame_end) begin
      if (!whole_frame || !is_read)
        verdict_drop = 1'b1;
      else if (format_bad)
        verdict_reject = 1'b1;
      else if (!link_up || !enable || !port_enable) begin
        verdict_reject = 1'b1;
        verdict_status = ST_PATH_DOWN;
      end else if (table_full) begin
        verdict_reject = 1'b1;
        verdict_status = ST_TABLE_FULL;
      end else
        verdict_accept = 1'b1;
    end
  end

  // open commands
  // Closes are delayed by CLOSE_DELAY cycles before they free an entry. The close
  // of a status frame comes ahead of the verdict on a command frame that ended
  // with it on the wire, and that command must still find the entry taken.
  localparam int CLOSE_DELAY = 16;

  logic [CLOSE_DELAY-1:0] close_line;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      close_line <= '0;
    else
      close_line <= {close_line[CLOSE_DELAY-2:0], cmd_closed};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_entry <= '0;
      open_count  <= '0;
    end else begin
      if (verdict_accept)
        write_entry <= write_entry + 6'd1;
      open_count <= open_count + {5'd0, verdict_accept} - {5'd0, close_line[CLOSE_DELAY-1]};
    end
  end

  // reject queue
  localparam int REJECT_DEPTH = 8;

  reject_t    reject_ram [0:REJECT_DEPTH-1];
  logic [2:0] reject_head;
  logic [2:0] reject_tail;
  logic [3:0] reject_level;
  logic       reject_push;
  logic       reject_pop;

  assign reject_full  = reject_level[3];
  assign reject_push  = verdict_reject && !reject_full;
  assign reject_pop   = reject_valid && reject_ready;
  assign reject_valid = reject_level != 4'd0;
  assign reject       = reject_ram[reject_head];

  always_ff @(posedge clk_core) begin
    if (reject_push)
      reject_ram[reject_tail] <= '{initiator_mac: source_mac, cid: cid, status: verdict_status};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reject_head  <= '0;
      reject_tail  <= '0;
      reject_level <= '0;
    end else begin
      if (reject_push)
        reject_tail <= reject_tail + 3'd1;
      if (reject_pop)
        reject_head <= reject_head + 3'd1;
      reject_level <= reject_level + {3'd0, reject_push} - {3'd0, reject_pop};
    end
  end

  // statistics
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cmd_accepted <= 1'b0;
      cmd_rejected <= 1'b0;
      rx_dropped   <= 1'b0;
    end else begin
      cmd_accepted <= verdict_accept;
      cmd_rejected <= reject_push;
      rx_dropped   <= verdict_drop || (verdict_reject && reject_full);
    end
  end

  // table readout
  // Words 1 to 7 of the oldest waiting entry are read in turn and placed in the
  // descriptor register. Word 0 holds only the destination address.
  cmd_desc_t  cmd;
  logic       loading;
  logic [2:0] load_word;
  logic [2:0] arrive_word;
  logic       arrive;
  logic       cmd_pop;
  logic       sending;
  logic [2:0] send_word;

  assign cmd_pop     = cmd_valid && cmd_take;
  assign table_raddr = {read_entry, load_word};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_entry <= '0;
      loading    <= 1'b0;
      load_word  <= 3'd1;
      arrive     <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      arrive      <= loading;
      arrive_word <= load_word;

      // The next entry may start loading during the handover, because its first
      // table word lands in descriptor word 4 only after that word has gone out.
      if (!loading && !cmd_valid && !arrive && (!sending || send_word >= 3'd3) &&
          read_entry != write_entry) begin
        loading   <= 1'b1;
        load_word <= 3'd1;
      end else if (loading) begin
        load_word <= load_word + 3'd1;
        if (load_word == 3'd7)
          loading <= 1'b0;
      end

      if (arrive && arrive_word == 3'd7)
        cmd_valid <= 1'b1;
      else if (cmd_pop) begin
        cmd_valid  <= 1'b0;
        read_entry <= read_entry + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (arrive) begin
      case (arrive_word)
        3'd1: cmd.initiator_mac[47:32] <= table_rdata[15:0];
        3'd2: cmd.initiator_mac[31:0] <= table_rdata;
        3'd3: begin
          cmd.pi_mode  <= pi_mode_e'(table_rdata[1:0]);
          cmd.block_4k <= table_rdata[2];
          cmd.volume   <= table_rdata[7:3];
        end
        3'd4: cmd.cid <= table_rdata[31:16];
        3'd5: cmd.lba[47:16] <= table_rdata;
        3'd6: begin
          cmd.lba[15:0]   <= table_rdata[31:16];
          cmd.block_count <= table_rdata[15:0];
        end
        3'd7: begin
          cmd.app_tag  <= table_rdata[31:16];
          cmd.app_mask <= table_rdata[15:0];
        end
        default: ;
      endcase
    end
  end

  // descriptor handover
  // Word 0 waits on cmd_word while the descriptor is valid. The take comes
  // straight from an engine register and moves the select to word 1, and the
  // rest follow one a cycle, which is when the engine samples them.
  logic [2:0] next_word;
  logic [36*DESC_WORDS-1:0] cmd_packed;

  assign cmd_packed = pack_desc(cmd);
  assign next_word  = cmd_pop ? 3'd1 : sending ? send_word : 3'd0;

  always_ff @(posedge clk_core)
    cmd_word <= cmd_packed[36*next_word +: 36];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sending   <= 1'b0;
      send_word <= 3'd2;
    end else if (cmd_pop) begin
      sending   <= 1'b1;
      send_word <= 3'd2;
    end else if (sending) begin
      send_word <= send_word + 3'd1;
      if (send_word == 3'(DESC_WORDS - 1))
        sending <= 1'b0;
    end
  end

endmodule
