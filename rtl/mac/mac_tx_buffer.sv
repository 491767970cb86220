module mac_tx_buffer (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        txb_we,
  input  logic [9:0]  txb_waddr,
  input  logic [63:0] txb_wdata,
  input  logic [10:0] txb_commit,
  output logic [10:0] txb_consumed,
  input  logic        txb_flush_req,
  output logic        txb_flush_ack,
  output logic        txb_tx_reset,

  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,

  output logic [10:0] commit_gray,
  output logic        stop_request,
  output logic        jump,
  output logic        drop_count,
  input  logic [10:0] consumed_gray,
  input  logic        tx_stopped,
  input  logic        tx_done
);

  typedef enum logic [2:0] {
    RUN,
    STOP,
    SAMPLE,
    JUMP,
    SETTLE,
    FLUSHED,
    RELEASE
  } state_e;

  logic        ram_write;
  logic [13:0] ram_write_address;
  logic [13:0] ram_read_address;
  logic [71:0] ram_in;

  // port A output and the top two bits of each port B word are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] ram_out;
  logic [71:0] ram_port_a;
  /* verilator lint_on UNUSEDSIGNAL */

  state_e      state;
  logic [2:0]  wait_count;
  logic [10:0] commit_bin;
  logic [10:0] commit_next;
  logic [10:0] drop_target;
  logic [10:0] jump_target;
  logic        flushing;
  logic [10:0] consumed_sync;
  // the settle count runs through resets and starts from the configuration's zeros
  /* verilator lint_off PROCASSINIT */
  logic [10:0] consumed_last = '0;
  logic [1:0]  consumed_still = '0;
  /* verilator lint_on PROCASSINIT */
  logic        stopped_core;
  logic        done_core;
  logic        tx_reset_core;
  logic        keep_sent;
  logic        consumed_settled;
  logic        sample_done;

  // frame buffer, writes refused while the pointers are being resynchronized
  assign ram_write         = txb_we && !txb_tx_reset;
  assign ram_write_address = {txb_waddr, 4'b0011};
  assign ram_read_address  = {read_address, 4'b0000};

  // The EBRs are instantiated with their output register, because Yosys maps
  // an inferred buffer without it and the unregistered clock to output takes
  // half the clk_tx period. A read takes three cycles with read_data.
  for (genvar b = 0; b < 4; b++) begin : g_ram
    assign ram_in[18*b +: 18] = {2'b00, txb_wdata[16*b +: 16]};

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
    ) ram (
      .CLKA (clk_core), .CEA (1'b1), .OCEA (1'b1), .WEA (ram_write), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (ram_write_address[13]), .ADA12 (ram_write_address[12]),
      .ADA11 (ram_write_address[11]), .ADA10 (ram_write_address[10]),
      .ADA9 (ram_write_address[9]), .ADA8 (ram_write_address[8]),
      .ADA7 (ram_write_address[7]), .ADA6 (ram_write_address[6]),
      .ADA5 (ram_write_address[5]), .ADA4 (ram_write_address[4]),
      .ADA3 (ram_write_address[3]), .ADA2 (ram_write_address[2]),
      .ADA1 (ram_write_address[1]), .ADA0 (ram_write_address[0]),
      .DIA17 (ram_in[18*b+17]), .DIA16 (ram_in[18*b+16]), .DIA15 (ram_in[18*b+15]),
      .DIA14 (ram_in[18*b+14]), .DIA13 (ram_in[18*b+13]), .DIA12 (ram_in[18*b+12]),
      .DIA11 (ram_in[18*b+11]), .DIA10 (ram_in[18*b+10]), .DIA9 (ram_in[18*b+9]),
      .DIA8 (ram_in[18*b+8]), .DIA7 (ram_in[18*b+7]), .DIA6 (ram_in[18*b+6]),
      .DIA5 (ram_in[18*b+5]), .DIA4 (ram_in[18*b+4]), .DIA3 (ram_in[18*b+3]),
      .DIA2 (ram_in[18*b+2]), .DIA1 (ram_in[18*b+1]), .DIA0 (ram_in[18*b]),
      .DOA17 (ram_port_a[18*b+17]), .DOA16 (ram_port_a[18*b+16]), .DOA15 (ram_port_a[18*b+15]),
      .DOA14 (ram_port_a[18*b+14]), .DOA13 (ram_port_a[18*b+13]), .DOA12 (ram_port_a[18*b+12]),
      .DOA11 (ram_port_a[18*b+11]), .DOA10 (ram_port_a[18*b+10]), .DOA9 (ram_port_a[18*b+9]),
      .DOA8 (ram_port_a[18*b+8]), .DOA7 (ram_port_a[18*b+7]), .DOA6 (ram_port_a[18*b+6]),
      .DOA5 (ram_port_a[18*b+5]), .DOA4 (ram_port_a[18*b+4]), .DOA3 (ram_port_a[18*b+3]),
      .DOA2 (ram_port_a[18*b+2]), .DOA1 (ram_port_a[18*b+1]), .DOA0 (ram_port_a[18*b]),
      .CLKB (clk_tx), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (ram_read_address[13]), .ADB12 (ram_read_address[12]),
      .ADB11 (ram_read_address[11]), .ADB10 (ram_read_address[10]),
      .ADB9 (ram_read_address[9]), .ADB8 (ram_read_address[8]),
      .ADB7 (ram_read_address[7]), .ADB6 (ram_read_address[6]),
      .ADB5 (ram_read_address[5]), .ADB4 (ram_read_address[4]),
      .ADB3 (ram_read_address[3]), .ADB2 (ram_read_address[2]),
      .ADB1 (ram_read_address[1]), .ADB0 (ram_read_address[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0), .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (ram_out[18*b+17]), .DOB16 (ram_out[18*b+16]), .DOB15 (ram_out[18*b+15]),
      .DOB14 (ram_out[18*b+14]), .DOB13 (ram_out[18*b+13]), .DOB12 (ram_out[18*b+12]),
      .DOB11 (ram_out[18*b+11]), .DOB10 (ram_out[18*b+10]), .DOB9 (ram_out[18*b+9]),
      .DOB8 (ram_out[18*b+8]), .DOB7 (ram_out[18*b+7]), .DOB6 (ram_out[18*b+6]),
      .DOB5 (ram_out[18*b+5]), .DOB4 (ram_out[18*b+4]), .DOB3 (ram_out[18*b+3]),
      .DOB2 (ram_out[18*b+2]), .DOB1 (ram_out[18*b+1]), .DOB0 (ram_out[18*b])
    );

    always_ff @(posedge clk_tx)
      read_data[16*b +: 16] <= ram_out[18*b +: 16];
  end

  // tx side status
  cdc_sync #(.WIDTH(3)) status_cross (.clk(clk_core), .rst(1'b0), .d({tx_stopped, tx_done, rst_tx}),
                                      .q({stopped_core, done_core, tx_reset_core}));

  mac_gray_sync #(.WIDTH(11)) consumed_cross (.clk(clk_core), .gray(consumed_gray), .check(state == RUN),
                                              .bin(consumed_sync));

  // the tx side steps consumed every 16 ns up to the end of the frames it has
  // sent, and a value seen in five samples running is where it stands
  always_ff @(posedge clk_core) begin
    consumed_last <= consumed_sync;
    if (consumed_sync != consumed_last)
      consumed_still <= '0;
    else if (consumed_still != 2'd3)
      consumed_still <= consumed_still + 1'b1;
  end

  // After a tx reset taken before the jump the sample waits until the tx side
  // has stepped its pointer to the end of the last frame it sent. A flush that
  // the reset meets in STOP or SAMPLE has not yet read that position either.
  assign consumed_settled = consumed_still == 2'd3 && consumed_sync == consumed_last;
  assign sample_done      = state == SAMPLE && wait_count == 3'd3 && (!keep_sent || consumed_settled);

  // A flush drops what was committed when the request was first seen, and
  // frames committed later are held for after the flush. The resynchronization
  // after a reset takes txb_commit as it stands.
  always_ff @(posedge clk_core)
    if (state == RUN)
      drop_target <= txb_commit;

  assign flushing    = drop_count && !txb_tx_reset;
  assign jump_target = flushing ? drop_target : txb_commit;

  // the commit pointer crosses one word per cycle, so the gray code never
  // moves more than one step between two tx samples
  assign commit_next = commit_bin + 1'b1;

  always_ff @(posedge clk_core)
    if (sample_done) begin
      commit_bin  <= jump_target;
      commit_gray <= jump_target ^ (jump_target >> 1);
    end else if (state == RUN && commit_bin != txb_commit) begin
      commit_bin  <= commit_next;
      commit_gray <= commit_next ^ (commit_next >> 1);
    end

  // flush and resynchronization after a reset of either side
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state         <= STOP;
      stop_request  <= 1'b1;
      jump          <= 1'b0;
      drop_count    <= 1'b0;
      txb_flush_ack <= 1'b0;
      txb_tx_reset  <= 1'b1;
      txb_consumed  <= '0;
      wait_count    <= '0;
      keep_sent     <= 1'b0;
    end else if (tx_reset_core && state != FLUSHED) begin
      state         <= STOP;
      stop_request  <= 1'b1;
      jump          <= 1'b0;
      drop_count    <= txb_flush_req;
      txb_flush_ack <= 1'b0;
      txb_tx_reset  <= 1'b1;
      if (state == RUN || state == STOP || state == SAMPLE)
        keep_sent <= 1'b1;
    end else
      case (state)
        RUN: begin
          if (consumed_still == 2'd3 && consumed_sync == consumed_last)
            txb_consumed <= consumed_sync;
          if (txb_flush_req) begin
            state        <= STOP;
            stop_request <= 1'b1;
            drop_count   <= 1'b1;
          end
        end
        STOP:
          if (stopped_core && !done_core) begin
            state      <= SAMPLE;
            wait_count <= '0;
          end

        // The tx side moved consumed to its last frame end before it raised
        // stopped, and the gray value settles within three cycles. During a tx
        // reset txb_consumed holds the end of the last frame sent, or of the
        // frames dropped before it, until txb_tx_reset falls.
        SAMPLE: begin
          if (wait_count != 3'd3)
            wait_count <= wait_count + 1'b1;
          if (sample_done) begin
            state <= JUMP;
            jump  <= 1'b1;
            if (flushing || keep_sent)
              txb_consumed <= consumed_sync;
          end
        end
        JUMP:
          if (done_core) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd7) begin
            if (drop_count) begin
              state         <= FLUSHED;
              txb_flush_ack <= 1'b1;
            end else begin
              state        <= RELEASE;
              stop_request <= 1'b0;
            end
          end
        end
        // a tx reset here rejoins on the jump level that is still high, but it
        // is run through the jump again once the flush ends
        FLUSHED: begin
          if (tx_reset_core)
            txb_tx_reset <= 1'b1;
          if (!txb_flush_req) begin
            txb_flush_ack <= 1'b0;
            drop_count    <= 1'b0;
            if (txb_tx_reset || tx_reset_core) begin
              state <= STOP;
              jump  <= 1'b0;
            end else begin
              state        <= RELEASE;
              stop_request <= 1'b0;
              txb_consumed <= commit_bin;
            end
          end
        end
        // jump stays high until the tx side runs, because a jump seen low
        // before the stop request sends it back to stopped
        RELEASE:
          if (!stopped_core) begin
            state        <= RUN;
            jump         <= 1'b0;
            drop_count   <= 1'b0;
            txb_tx_reset <= 1'b0;
            txb_consumed <= commit_bin;
            keep_sent    <= 1'b0;
          end
        default:
          state <= STOP;
      endcase

endmodule
