module reg_taglog
  import rrs_pkg::*;
#(
  // A port's reports are at least 65 cycles apart and each is written within 57 cycles, so an
  // engine never holds more than one report of each of its four ports.
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // report bus of each engine
  input  logic [1:0]       report_valid,
  input  logic [1:0][2:0]  report_port,
  input  logic [1:0][1:0]  report_kind,
  input  logic [1:0][15:0] report_cid,
  input  logic [1:0][4:0]  report_volume,
  input  logic [1:0][15:0] report_block,
  input  logic [1:0][31:0] report_expected,
  input  logic [1:0][31:0] report_received,

  // spi side, the address and clear value hold until the next transaction
  input  logic        read_req,
  input  logic        clear_req,
  input  logic [2:0]  port,
  input  logic [4:0]  offset,
  input  logic [15:0] clear_value,
  output logic        read_done,
  output logic [15:0] read_count,
  output logic        entry_read,
  output logic        entry_valid,
  output logic [6:0]  entry_index,

  // write port of the log memory, shared with the error log
  input  logic        log_idle,
  output logic        hold,
  output logic        write,
  output logic        write_next,
  output logic [6:0]  write_index,
  output logic [31:0] write_data
);

  typedef struct packed {
    logic [2:0]  port;
    logic [1:0]  kind;
    logic [15:0] cid;
    logic [4:0]  volume;
    logic [15:0] block;
    logic [31:0] expected;
    logic [31:0] received;
  } entry_t;

  // report queue of each engine
  // Every stage loads only from the one behind it, so the queue needs no data mux and costs
  // flip-flops rather than LUTs. The last stage is the arrival register and the first holds
  // the report being written.
  entry_t           arrival [2];
  entry_t           stage  [2][DEPTH];
  logic [DEPTH-1:0] filled [2];
  logic [DEPTH-1:0] ready  [2];
  logic [1:0]       arrival_ready;
  logic [1:0]       pop;

  always_comb
    for (int e = 0; e < 2; e++) begin
      ready[e][0] = !filled[e][0] || pop[e];
      for (int k = 1; k < DEPTH; k++) ready[e][k] = !filled[e][k] || ready[e][k-1];
      arrival_ready[e] = ready[e][DEPTH-1];
    end

  for (genvar e = 0; e < 2; e++) begin : arrivals
    assign arrival[e] = {report_port[e], report_kind[e], report_cid[e], report_volume[e], report_block[e],
                         report_expected[e], report_received[e]};
  end

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < DEPTH - 1; k++)
        if (ready[e][k]) stage[e][k] <= stage[e][k+1];
      if (arrival_ready[e]) stage[e][DEPTH-1] <= arrival[e];
    end

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      if (rst) filled[e] <= '0;
      else
        for (int k = 0; k < DEPTH; k++)
          if (ready[e][k]) filled[e][k] <= k == DEPTH - 1 ? report_valid[e] : filled[e][k+1];

  logic [2:0]       head_port [2];
  logic [3:0][31:0] head_word [2];

  always_comb
    for (int e = 0; e < 2; e++) begin
      entry_t head;
      head         = stage[e][0];
      head_port[e] = head.port;
      head_word[e] = {head.received, head.expected, {16'd0, head.block},
                      {6'd0, head.kind, 3'd0, head.volume, head.cid}};
    end

  // sequencer
  // One operation at a time, so a report and a clear never interleave. A report takes six
  // cycles, a clear two and a read one. The count is written in the last cycle of an
  // operation, so the next one always reads the new count.
  logic       init;
  logic [2:0] init_port;
  logic       reporting, clearing, reading;
  logic       engine, last_engine;
  logic [2:0] phase;
  logic       read_waiting, clear_waiting;
  logic       room;
  logic [1:0] entry;

  logic [1:0] heads;
  logic       chosen;
  logic       last, free;
  logic       start_read, start_clear, start_report;

  assign heads  = {filled[1][0], filled[0][0]};
  assign chosen = heads[1] && (!heads[0] || !last_engine);
  assign last   = reading || (clearing && phase == 3'd1) || (reporting && phase == 3'd5);
  assign free   = !init && (!(reporting || clearing || reading) || last);

  assign start_read   = free && read_waiting;
  assign start_clear  = free && !read_waiting && clear_waiting;
  assign start_report = free && !read_waiting && !clear_waiting && heads != '0 && log_idle;

  always_ff @(posedge clk)
    if (rst) begin
      init          <= 1'b1;
      init_port     <= '0;
      reporting     <= 1'b0;
      clearing      <= 1'b0;
      reading       <= 1'b0;
      engine        <= 1'b0;
      last_engine   <= 1'b0;
      phase         <= '0;
      pop           <= '0;
      read_waiting  <= 1'b0;
      clear_waiting <= 1'b0;
    end else begin
      init_port <= init_port + 3'd1;
      if (init_port == 3'd7) init <= 1'b0;

      if (read_req)         read_waiting  <= 1'b1;
      else if (start_read)  read_waiting  <= 1'b0;
      if (clear_req)        clear_waiting <= 1'b1;
      else if (start_clear) clear_waiting <= 1'b0;

      phase <= free ? 3'd0 : phase + 3'd1;
      // the head stage empties in the fifth cycle, from a flop to keep the ready chain short
      pop   <= {2{reporting && phase == 3'd3}} & {engine, !engine};
      if (free) begin
        reading   <= start_read;
        clearing  <= start_clear;
        reporting <= start_report;
      end
      if (start_report) begin
        engine      <= chosen;
        last_engine <= chosen;
      end
    end

  // count memory, LUT RAM without reset, zeroed after power-on
  logic [15:0] counts [8];
  logic [2:0]  count_port;
  logic [15:0] count;
  logic        full;
  logic        count_write;
  logic [2:0]  count_address;
  logic [15:0] count_data;
  logic        matched;

  assign count_port = reporting ? head_port[engine] : port;
  assign count      = counts[count_port];
  assign full       = count[15:2] != '0;
  assign matched    = count == clear_value;

  always_ff @(posedge clk) begin
    count_write   <= init || (reporting && phase == 3'd4) || (clearing && phase == 3'd0 && matched);
    count_address <= init ? init_port : count_port;
    count_data    <= init || clearing ? '0 : count + 16'(!(&count));
    if (count_write) counts[count_address] <= count_data;
  end

  // entry writes
  logic [3:0][31:0] word [2];

  always_ff @(posedge clk) begin
    if (reporting && phase == 3'd0) begin
      entry <= count[1:0];
      room  <= !full;
    end

    write       <= write_next;
    write_index <= write_next ? {count_port, entry, phase[1:0] - 2'd1} : '0;

    // each word register is zero except in the cycle it is written, so they merge with an OR
    for (int e = 0; e < 2; e++)
      for (int w = 0; w < 4; w++)
        word[e][w] <= reporting && engine == 1'(e) && phase == 3'(w + 1) && room ? head_word[e][w] : '0;
  end

  always_comb begin
    write_data = '0;
    for (int e = 0; e < 2; e++)
      for (int w = 0; w < 4; w++) write_data |= word[e][w];
  end

  assign write_next = reporting && phase != 3'd0 && phase != 3'd5 && room;
  assign hold       = reporting || filled[0] != '0 || filled[1] != '0;

  // spi reads, an entry beyond min(count, 4) reads zero
  always_ff @(posedge clk) begin
    read_done   <= reading && !offset[4];
    read_count  <= reading && offset == 5'h00 ? count : '0;
    entry_read  <= reading && offset[4];
    entry_valid <= full || count[1:0] > offset[3:2];
    entry_index <= {port, offset[3:0]};
  end

endmodule
