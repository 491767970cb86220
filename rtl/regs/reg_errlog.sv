module reg_errlog
  import rrs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [PORTS-1:0]       entry_valid,
  input  logic [PORTS-1:0][31:0] entry_word,
  output logic [PORTS-1:0]       entry_step,
  output logic [PORTS-1:0]       entry_ready,

  input  logic                copy_valid,
  input  logic [5:0]          copy_address,
  input  logic [31:0]         copy_data,
  output logic                copy_ready,

  input  logic                tag_hold,
  output logic                tag_idle,
  input  logic                tag_write,
  input  logic                tag_write_next,
  input  logic [6:0]          tag_write_index,
  input  logic [31:0]         tag_write_data,
  input  logic                tag_read,
  input  logic                tag_valid,
  input  logic [6:0]          tag_read_index,

  input  logic                pop,
  input  logic                read_req,
  input  logic                read_copy,
  input  logic [5:0]          read_index,
  output logic                read_done,
  output logic [31:0]         read_data,
  output logic [6:0]          count,
  output logic [31:0]         overflows
);

  localparam int ENTRIES = 64;

  typedef enum logic [1:0] {
    IDLE,
    WORD0,
    WORD1,
    WORD2
  } log_state_e;

  // the pointer steps through the ports while idle, which makes the grant round-robin. the
  // words are written straight from the granted port's errlog_port while ready is low, since
  // the framer holds its entry until the transfer in WORD2, and entry_step moves that port's
  // next word up after WORD0 and WORD1. a framer that drops valid early (its own reset)
  // leaves no entry.
  log_state_e       state;
  logic [PORTS-1:0] pointer;
  logic             drop;
  logic [5:0]       head, tail;

  logic granted_valid;
  assign granted_valid = |(entry_valid & pointer);
  assign entry_ready   = state == WORD2 && !rst ? pointer : '0;

  // one-hot select of the granted port in the three word cycles, which maps to far fewer LUTs
  // than an indexed mux
  logic [PORTS-1:0] word_select;
  logic [31:0]      word_data;

  logic [PORTS-1:0][31:0] port_word;

  for (genvar p = 0; p < PORTS; p++) begin : port_words
    assign port_word[p] = entry_word[p] & {32{word_select[p]}};
  end

  always_comb begin
    word_data = '0;
    for (int p = 0; p < PORTS; p++) word_data |= port_word[p];
  end

  logic        write_enable;
  logic        write_next;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        commit;
  log_state_e  next_state;
  logic [6:0]  next_count;
  logic        popping;

  assign popping    = pop && count != 0;
  assign write_next = state != IDLE && granted_valid && !drop;
  assign next_count = count + 7'(commit) - 7'(popping);

  // a copy write or a tag report waits for the entry in progress and holds off the next grant
  always_comb begin
    next_state = IDLE;
    case (state)
      IDLE:    if (granted_valid && !copy_valid && !tag_hold) next_state = WORD0;
      WORD0:   if (granted_valid) next_state = WORD1;
      WORD1:   if (granted_valid) next_state = WORD2;
      default: ;
    endcase
  end

  // address and data are zero unless written, so the three writers merge with an OR
  always_ff @(posedge clk) begin
    write_address <= write_next ? {tail, state == WORD0 ? 2'd0 : state == WORD1 ? 2'd1 : 2'd2} : '0;
    write_data    <= write_next ? word_data : '0;

    if (rst) begin
      state        <= IDLE;
      pointer      <= PORTS'(1);
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      overflows    <= '0;
      write_enable <= 1'b0;
      commit       <= 1'b0;
      word_select  <= '0;
      entry_step   <= '0;
    end else begin
      state        <= next_state;
      write_enable <= write_next;
      commit       <= state == WORD2 && granted_valid && !drop;

      if (state == IDLE) drop <= next_count == 7'(ENTRIES);
      if (next_state == IDLE) pointer <= {pointer[PORTS-2:0], pointer[PORTS-1]};

      word_select <= next_state != IDLE ? pointer : '0;
      entry_step  <= next_state == WORD0 || next_state == WORD1 ? pointer : '0;

      // an entry counts once its last word is in the memory
      if (state == WORD2 && granted_valid && drop) overflows <= overflows + 32'd1;
      if (commit) tail <= tail + 6'd1;
      if (popping) head <= head + 6'd1;
      count <= next_count;
    end
  end

  // Entries of three words in the lower half. Above them the copy of the port registers and
  // the reference-tag offsets (0x100), and the tag-error log (0x180, port, entry, word).
  logic [31:0] ram [512];
  logic [31:0] ram_data;
  logic        read_pending;
  logic        read_empty;
  logic [8:0]  read_address;
  logic        copy_write;
  logic [5:0]  copy_write_address;
  logic [31:0] copy_write_data;

  assign tag_idle     = state == IDLE;
  assign read_address = tag_read  ? {2'b11, tag_read_index} :
                        read_copy ? {3'b100, read_index} : {1'b0, head, read_index[1:0]};

  // a copy write takes the next cycle in which neither log writes
  assign copy_ready = !write_next && !tag_write_next;

  always_ff @(posedge clk) begin
    copy_write         <= !rst && copy_valid && copy_ready;
    copy_write_address <= copy_valid && copy_ready ? copy_address : '0;
    copy_write_data    <= copy_valid && copy_ready ? copy_data : '0;
  end

  always_ff @(posedge clk) begin
    if (write_enable || tag_write || copy_write)
      ram[{tag_write || copy_write, write_address | {tag_write, tag_write_index} | 8'(copy_write_address)}] <=
        write_data | tag_write_data | copy_write_data;
    ram_data <= ram[read_address];
  end

  always_ff @(posedge clk)
    if (rst) begin
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read_req || tag_read;
      read_empty   <= tag_read ? !tag_valid : count == 0 && !read_copy;
      read_done    <= read_pending;
      if (read_pending) read_data <= read_empty ? 32'd0 : ram_data;
    end

endmodule
