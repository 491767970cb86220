module reg_counters
  import rrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  port_stats_t [PORTS-1:0] port_stats,
  input  link_stats_t             link_stats,

  input  logic                    read_req,
  input  logic [3:0]              read_group,
  input  logic [4:0]              read_index,
  output logic                    read_done,
  output logic [31:0]             read_count
);

  localparam int PORT_COUNTERS = $bits(port_stats_t);
  localparam int LINK_COUNTERS = $bits(link_stats_t);
  localparam int COUNTERS      = PORTS * PORT_COUNTERS + LINK_COUNTERS;
  localparam int PIPELINE      = 7;

  // pending events step 8-bit LFSRs of period 255, one LUT each. a counter is visited
  // every 148 cycles plus 13 per counter read in between, and with SCK high and low for
  // 25 ns or more at most three reads fit, so no more than 187 events separate two visits.
  localparam int LFSR_BITS   = 8;
  localparam int LFSR_PERIOD = 255;

  typedef logic [LFSR_BITS-1:0] lfsr_t;

  function automatic lfsr_t lfsr_step(lfsr_t state);
    return {state[6:0], !(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  // events, counter c = 18 * port + field, the link counters follow the ports
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] pulses;

  assign pulses = {link_stats, port_stats};

  // the first field of a struct is its top bit, so counter c takes pulse bit 18p + 17 - i
  always_ff @(posedge clk) begin
    events <= '0;
    if (!rst) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < PORT_COUNTERS; i++)
          events[PORT_COUNTERS * p + i] <= pulses[PORT_COUNTERS * p + PORT_COUNTERS - 1 - i];
      for (int i = 0; i < LINK_COUNTERS; i++)
        events[PORTS * PORT_COUNTERS + i] <= pulses[COUNTERS - 1 - i];
    end
  end

  // pending event counters
  lfsr_t [COUNTERS-1:0] pending;

  always_ff @(posedge clk)
    for (int c = 0; c < COUNTERS; c++)
      if (rst)            pending[c] <= '0;
      else if (events[c]) pending[c] <= lfsr_step(pending[c]);

  // scanner and read insertion
  typedef enum logic {
    SCAN,
    PAUSE
  } scan_state_e;

  scan_state_e state;
  logic [3:0]  gap;
  logic [7:0]  scan_counter;
  logic        first_pass;
  logic        read_waiting;
  logic [7:0]  waiting_counter;

  logic scan_last;
  assign scan_last = scan_counter == 8'(COUNTERS - 1);

  // an inserted read-modify-write has PIPELINE - 1 empty slots on each side, so a read and
  // a write of one counter never meet in the block RAM
  logic issue_scan, issue_insert;
  assign issue_scan   = (state == SCAN && !(read_waiting && !first_pass)) ||
                        (state == PAUSE && gap == 4'(2 * PIPELINE - 2));
  assign issue_insert = state == PAUSE && gap == 4'(PIPELINE - 2);

  logic [7:0] issue_counter;
  assign issue_counter = issue_insert ? waiting_counter : scan_counter;

  logic        issue_valid, issue_init, issue_read;
  logic [7:0]  issue_address;
  logic [15:0] issue_low;
  logic [9:0]  issue_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= SCAN;
      gap          <= '0;
      scan_counter <= '0;
      first_pass   <= 1'b1;
      read_waiting <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      case (state)
        SCAN:
          if (read_waiting && !first_pass) begin
            state <= PAUSE;
            gap   <= '0;
          end
        PAUSE: begin
          gap <= gap + 4'd1;
          if (issue_insert) read_waiting <= 1'b0;
          if (issue_scan)   state <= SCAN;
        end
        default: state <= SCAN;
      endcase

      // 18 * group is 16 * group + 2 * group
      if (read_req) begin
        read_waiting    <= 1'b1;
        waiting_counter <= {read_group, 4'd0} + {3'd0, read_group, 1'b0} + {3'd0, read_index};
      end

      if (issue_scan) begin
        scan_counter <= scan_last ? '0 : scan_counter + 8'd1;
        if (scan_last) first_pass <= 1'b0;
      end

      issue_valid <= issue_scan || issue_insert;
    end

    issue_init    <= issue_scan && first_pass;
    issue_read    <= issue_insert;
    issue_address <= issue_counter;
    issue_low     <= 16'(1) << issue_counter[3:0];
    issue_high    <= 10'(1) << issue_counter[7:4];
  end

  // read-modify-write pipeline, the count and the last decoded LFSR state of each counter
  localparam int BLOCKS = (COUNTERS + 15) / 16;

  logic [31:0] count_ram [256];
  lfsr_t       last_ram [256];
  (* rom_style = "block" *) lfsr_t decode_rom [256];

  // the ROM maps the state after k steps from zero back to k
  initial begin
    lfsr_t lfsr;
    lfsr = '0;
    for (int k = 0; k < 2**LFSR_BITS; k++) decode_rom[k] = '0;
    for (int k = 0; k < LFSR_PERIOD; k++) begin
      decode_rom[lfsr] = lfsr_t'(k);
      lfsr = lfsr_step(lfsr);
    end
  end

  logic [PIPELINE-1:1]      valid;
  logic [PIPELINE-1:1]      for_read;
  logic [PIPELINE-1:1][7:0] address;
  logic [2:1]               init;

  lfsr_t [BLOCKS-1:0] block_pick;
  logic [BLOCKS-1:0]  block_select;
  lfsr_t              snapshot;
  logic [31:0]        count_data, count_data1;
  lfsr_t              last_data, last_data1;
  logic [31:0]        stored1, stored2, stored3;
  lfsr_t              last1;
  lfsr_t              now2, now3, now4, now5;
  lfsr_t              difference;
  logic               borrow;
  lfsr_t              delta;
  logic [31:0]        sum;

  always_ff @(posedge clk) begin
    count_data <= count_ram[issue_address];
    last_data  <= last_ram[issue_address];
    if (valid[PIPELINE-1]) begin
      count_ram[address[PIPELINE-1]] <= sum;
      last_ram[address[PIPELINE-1]]  <= now5;
    end
  end

  always_ff @(posedge clk) now2 <= decode_rom[snapshot];

  always_ff @(posedge clk) begin
    // stage 0: every block at the selected position, an AND-OR of one-hot selects maps to
    // about half the LUTs of an indexed mux
    for (int b = 0; b < BLOCKS; b++) begin
      lfsr_t picked;
      picked = '0;
      for (int i = 0; i < 16; i++)
        if (16 * b + i < COUNTERS) picked |= pending[16 * b + i] & {LFSR_BITS{issue_low[i]}};
      block_pick[b] <= picked;
    end
    block_select <= issue_high;

    // stage 1: block select
    begin
      lfsr_t picked;
      picked = '0;
      for (int b = 0; b < BLOCKS; b++) picked |= block_pick[b] & {LFSR_BITS{block_select[b]}};
      snapshot <= picked;
    end
    count_data1 <= count_data;
    last_data1  <= last_data;

    // stage 2: decode
    stored1 <= init[2] ? '0 : count_data1;
    last1   <= init[2] ? '0 : last_data1;

    // stage 3: events since the last visit, modulo the lfsr period
    {borrow, difference} <= {1'b0, now2} - {1'b0, last1};
    now3    <= now2;
    stored2 <= stored1;

    // stage 4: correct the wrap
    delta   <= difference - lfsr_t'(borrow);
    now4    <= now3;
    stored3 <= stored2;

    // stage 5: add
    sum  <= stored3 + 32'(delta);
    now5 <= now4;

    address  <= {address[PIPELINE-2:1], issue_address};
    init     <= {init[1], issue_init};
    for_read <= {for_read[PIPELINE-2:1], issue_read};
  end

  always_ff @(posedge clk)
    if (rst) begin
      valid     <= '0;
      read_done <= 1'b0;
    end else begin
      valid     <= {valid[PIPELINE-2:1], issue_valid};
      read_done <= valid[PIPELINE-1] && for_read[PIPELINE-1];
      if (valid[PIPELINE-1] && for_read[PIPELINE-1]) read_count <= sum;
    end

endmodule
