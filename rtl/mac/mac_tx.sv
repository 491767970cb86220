module mac_tx
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [63:0] read_data,

  input  logic [10:0] commit_gray,
  input  logic        stop_request,
  input  logic        jump,
  input  logic        drop_count,
  /* verilator lint_off PROCASSINIT */
  output logic [10:0] consumed_gray = '0,
  /* verilator lint_on PROCASSINIT */
  output logic        stopped,
  output logic        done,

  output logic [7:0]  tx_byte,
  output logic        tx_en,

  output logic        frame_sent,
  output logic        frame_dropped
);

  typedef enum logic [4:0] {
    STOPPED,
    SETTLE,
    WALK,
    WALK_RAM,
    WALK_OUTPUT,
    WALK_REGISTER,
    WALK_READ,
    WALK_STEP,
    SET,
    DONE,
    IDLE,
    DESCRIPTOR,
    CHECK,
    PREAMBLE,
    DATA,
    PAD,
    FCS
  } state_e;

  state_e      state;
  logic [2:0]  wait_count;
  logic [10:0] commit_bin;
  logic        stop_tx;
  logic        jump_tx;
  logic        drop_tx;
  logic        position_valid;
  logic        pending;
  logic [10:0] position;
  logic [10:0] last_end;
  logic [10:0] consumed_next;

  // The consumed pointer keeps stepping through a reset, so its registers
  // start from the configuration's zeros instead of a reset.
  /* verilator lint_off PROCASSINIT */
  logic [10:0] finished = '0;
  logic [10:0] consumed_bin = '0;
  logic        step_phase = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [10:0] length;
  logic [10:0] length_last;
  logic        word_load;
  logic [8:0]  need;
  logic [8:0]  record_words;
  logic [10:0] available;
  logic        fits;
  logic        walk_end;
  logic [10:0] count;
  logic [9:0]  word_address;
  logic [63:0] shift;
  logic [3:0]  gap;
  logic        gap_over;
  logic        consumed_behind;
  logic        running;

  logic [7:0]  a_byte;
  logic        a_en;
  logic        a_crc;
  logic        a_fcs;
  logic [1:0]  a_fcs_index;
  logic [31:0] crc;

  cdc_sync #(.WIDTH(3)) control_cross (.clk(clk), .rst(rst), .d({stop_request, jump, drop_count}),
                                       .q({stop_tx, jump_tx, drop_tx}));

  assign running = state == IDLE || state == DESCRIPTOR || state == CHECK || state == PREAMBLE ||
                   state == DATA || state == PAD || state == FCS;

  mac_gray_sync #(.WIDTH(11)) commit_cross (.clk(clk), .gray(commit_gray), .check(running), .bin(commit_bin));

  // registered, position never moves in the cycles before they are used
  always_ff @(posedge clk) begin
    available <= commit_bin - position;
    fits      <= available >= 11'(need);
  end

  // Cleared in the cycle after a frame end, because position moves at the
  // end of FCS and the first IDLE cycle would see the old compare.
  always_ff @(posedge clk)
    pending <= state != FCS && commit_bin != position;

  // the shift register takes the next word in the cycle after this flag
  always_ff @(posedge clk)
    word_load <= (state == PREAMBLE && count[2:0] == 3'd5) ||
                 (state == DATA && count[2:0] == 3'd6);

  // a whole ring (1,024 words) is a legal distance, more means a record ran past commit
  assign walk_end = available == 11'd0 || (available[10] && available[9:0] != 10'd0);

  assign record_words = 9'd1 + 9'(read_data[10:3]) + 9'(read_data[2:0] != 3'd0);

  // frame and flush sequencing
  always_ff @(posedge clk)
    if (rst) begin
      state          <= STOPPED;
      stopped        <= 1'b1;
      done           <= 1'b0;
      position_valid <= 1'b0;
      read_enable    <= 1'b0;
      a_en           <= 1'b0;
      a_crc          <= 1'b0;
      a_fcs          <= 1'b0;
      gap            <= '0;
      gap_over       <= 1'b1;
      frame_sent     <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      read_enable   <= 1'b0;
      a_en          <= 1'b0;
      a_crc         <= 1'b0;
      a_fcs         <= 1'b0;
      frame_sent    <= 1'b0;
      frame_dropped <= 1'b0;
      if (gap != 4'd0)
        gap <= gap - 1'b1;
      gap_over <= gap <= 4'd1;

      // A frame counts as sent once its last byte is in the output register. Each
      // data word whose last byte has gone out is released before that, so the
      // consumed pointer trails the frame by one word and passes its end within two
      // cycles of frame_sent. It never reaches the end of a frame that is cut.
      if (frame_sent)
        finished <= position;
      else if (state == DATA && count[2:0] == 3'd7)
        finished <= finished + 1'b1;

      case (state)
        STOPPED:
          if (jump_tx) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd7) begin
            if (drop_tx && position_valid && pending)
              state <= WALK;
            else
              state <= SET;
          end
        end

        // count the records that the flush drops, one descriptor read per
        // five cycles. The next read is issued before the end test, which
        // runs on the registered distance.
        WALK: begin
          read_enable  <= 1'b1;
          read_address <= position[9:0];
          state        <= WALK_RAM;
        end
        WALK_RAM:
          state <= WALK_OUTPUT;
        WALK_OUTPUT:
          state <= WALK_REGISTER;
        WALK_REGISTER:
          if (walk_end) begin
            position <= commit_bin;
            state    <= SET;
          end else
            state <= WALK_READ;
        WALK_READ: begin
          frame_dropped <= 1'b1;
          need          <= record_words;
          state         <= WALK_STEP;
        end
        WALK_STEP: begin
          position     <= position + 11'(need);
          read_enable  <= 1'b1;
          read_address <= position[9:0] + 10'(need);
          state        <= WALK_RAM;
        end

        SET: begin
          position       <= commit_bin;
          finished       <= commit_bin;
          position_valid <= 1'b1;
          done           <= 1'b1;
          state          <= DONE;
        end
        DONE:
          if (!stop_tx) begin
            stopped <= 1'b0;
            done    <= 1'b0;
            state   <= IDLE;
          end else if (!jump_tx) begin
            done  <= 1'b0;
            state <= STOPPED;
          end

        IDLE:
          if (stop_tx) begin
            stopped <= 1'b1;
            state   <= STOPPED;
          end else if (pending) begin
            read_enable  <= 1'b1;
            read_address <= position[9:0];
            wait_count   <= '0;
            state        <= DESCRIPTOR;
          end
        DESCRIPTOR: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd3) begin
            length <= read_data[10:0];
            need   <= record_words;
          end
          if (wait_count == 3'd4)
            length_last <= length - 1'b1;
          if (wait_count == 3'd4)
            state <= CHECK;
        end

        // start only a frame that is wholly committed
        CHECK:
          if (stop_tx)
            state <= IDLE;
          else if (fits && gap_over) begin
            read_enable  <= 1'b1;
            read_address <= position[9:0] + 10'd1;
            word_address <= position[9:0] + 10'd2;
            count        <= '0;
            a_byte       <= PREAMBLE_BYTE;
            a_en         <= 1'b1;
            state        <= PREAMBLE;
          end
        PREAMBLE: begin
          count  <= count + 1'b1;
          a_byte <= count[2:0] == 3'd6 ? SFD_BYTE : PREAMBLE_BYTE;
          a_en   <= 1'b1;
          if (word_load)
            shift <= read_data;
          if (count[2:0] == 3'd6) begin
            count <= '0;
            if (length == 11'd0)
              state <= PAD;
            else
              state <= DATA;
          end
        end

        DATA: begin
          a_byte <= shift[7:0];
          a_en   <= 1'b1;
          a_crc  <= 1'b1;
          count  <= count + 1'b1;
          if (count[2:0] == 3'd0) begin
            read_enable  <= 1'b1;
            read_address <= word_address;
            word_address <= word_address + 1'b1;
          end
          shift <= word_load ? read_data : {8'h00, shift[63:8]};
          if (count == length_last) begin
            if (count < 11'(TX_PAD_BYTES - 1))
              state <= PAD;
            else begin
              count <= '0;
              state <= FCS;
            end
          end
        end
        PAD: begin
          a_byte <= 8'h00;
          a_en   <= 1'b1;
          a_crc  <= 1'b1;
          count  <= count + 1'b1;
          if (count == 11'(TX_PAD_BYTES - 1)) begin
            count <= '0;
            state <= FCS;
          end
        end
        FCS: begin
          a_fcs       <= 1'b1;
          a_fcs_index <= count[1:0];
          a_en        <= 1'b1;
          count       <= count + 1'b1;
          if (count[1:0] == 2'd3) begin
            position   <= position + 11'(need);
            frame_sent <= 1'b1;
            gap        <= 4'(TX_IPG_BYTES);
            gap_over   <= 1'b0;
            state      <= IDLE;
          end
        end
        default:
          state <= STOPPED;
      endcase
    end

  // Consumed pointer, one gray step every second cycle so the core side can
  // follow it at 87.5 MHz. It steps through a frame while the frame is being
  // sent and up to its end once it has been sent. At a stop, which comes only
  // between frames, it jumps to the last frame end, which is
  // safe because the core side ignores it from its stop request until it has
  // seen stopped and waited for the value to settle. The steps go on through a
  // reset, so the core side can read the end of the last frame sent.
  assign consumed_next = consumed_bin + 1'b1;
  assign last_end      = frame_sent ? position : finished;

  always_ff @(posedge clk)
    if (state == SET)
      step_phase <= 1'b0;
    else
      step_phase <= ~step_phase;

  // The compare is registered, so it is cleared in the cycle after a jump.
  // After a step it is stale only in the phase that does not step.
  always_ff @(posedge clk)
    consumed_behind <= state != SET && !(state == IDLE && stop_tx && !rst) &&
                       consumed_bin != finished;

  always_ff @(posedge clk)
    if (state == SET) begin
      consumed_bin  <= commit_bin;
      consumed_gray <= commit_bin ^ (commit_bin >> 1);
    end else if (state == IDLE && stop_tx && !rst) begin
      consumed_bin  <= last_end;
      consumed_gray <= last_end ^ (last_end >> 1);
    end else if (step_phase && consumed_behind) begin
      consumed_bin  <= consumed_next;
      consumed_gray <= consumed_next ^ (consumed_next >> 1);
    end

  // crc and output register
  always_ff @(posedge clk)
    if (!a_crc && !a_fcs)
      crc <= CRC_INIT;
    else if (a_crc)
      crc <= crc32_byte(crc, a_byte);

  always_ff @(posedge clk)
    if (rst)
      tx_en <= 1'b0;
    else
      tx_en <= a_en;

  always_ff @(posedge clk)
    tx_byte <= a_fcs ? ~crc[8*a_fcs_index +: 8] : a_byte;

endmodule
