module link_train #(
  parameter int LANES  = 17,
  parameter int SETTLE = 8,
  parameter int DWELL  = 32,
  parameter int MIN_EYE = 8
) (
  input  logic                  clk_link_rx,
  input  logic                  rst_link_rx,
  input  logic [LANES-1:0][3:0] lane_bits,

  output logic                  delay_loadn,
  output logic                  delay_direction,
  output logic [LANES-1:0]      delay_move,

  output logic                  trained,
  output logic [3:0]            aligned_code,
  output logic [63:0]           aligned_word,
  output logic [3:0]            code,
  output logic [63:0]           word,
  output logic                  word_zero
);

  localparam int FRAME = LANES - 1;
  localparam int ALIGN_DWELL = 16;

  // count holds the longest timed state, which keeps its compares narrow
  localparam int WAIT_A = (DWELL > ALIGN_DWELL) ? DWELL : ALIGN_DWELL;
  localparam int WAIT_B = (SETTLE + 1 > 8) ? SETTLE + 1 : 8;
  localparam int COUNT_BITS = $clog2((WAIT_A > WAIT_B) ? WAIT_A : WAIT_B);

  typedef enum logic [3:0] {
    SWEEP_LOAD,
    SWEEP_SETTLE,
    SWEEP_DWELL,
    SWEEP_EVAL,
    SWEEP_MOVE,
    CENTRE_LOAD,
    CENTRE_MOVE,
    FRAME_SETTLE,
    FRAME_CHECK,
    LANE_SETTLE,
    LANE_CHECK,
    DONE
  } state_e;

  state_e state;
  logic [COUNT_BITS-1:0] count;
  logic       ending;
  logic       last;
  logic       tap_end;
  logic       frame_slip_end;
  logic       lane_slip_end;
  logic       all_locked;
  logic [7:0] tap;
  logic [3:0] slip_try;
  logic [3:0] frame_base;
  logic [1:0] frame_attempt;

  logic [LANES-1:0][19:0] history;
  logic [LANES-1:0][3:0]  slip;
  logic [LANES-1:0][3:0]  aligned;
  logic [LANES-1:0]       error;
  logic [LANES-1:0]       locked;
  logic                   frame_marker_seen;

  logic [LANES-1:0][6:0] run_start;
  logic [LANES-1:0][7:0] run_length;
  logic [LANES-1:0][6:0] best_start;
  logic [LANES-1:0][7:0] best_length;
  logic [LANES-1:0][6:0] centre_steps;
  logic [LANES-1:0]      eye_open;
  logic                  eyes_open;
  logic [LANES-1:0]      changed;
  logic [LANES-1:0]      differs;
  logic [LANES-1:0]      run_empty;
  logic [LANES-1:0]      run_longer;
  logic [LANES-1:0]      centre_left;
  logic                  centre_load;
  logic [LANES-1:0]      centre_step;

  // bit history, newest nibble in bits 19..16
  always_ff @(posedge clk_link_rx)
    for (int i = 0; i < LANES; i++)
      history[i] <= {lane_bits[i], history[i][19:4]};

  // whole-bit slip, 0 to 11 bit times of added delay, taken from bit 15 - slip
  always_ff @(posedge clk_link_rx)
    for (int i = 0; i < LANES; i++)
      aligned[i] <= history[i][{1'b0, ~slip[i]} +: 4];

  always_ff @(posedge clk_link_rx) begin
    for (int i = 0; i < LANES; i++)
      eye_open[i] <= best_length[i] >= 8'(MIN_EYE);
    eyes_open <= &eye_open;
  end

  // Compares that the state machine needs are registered here, from values
  // that are stable for at least a cycle before they are used, so that no
  // lane decision waits for a wide compare.
  always_ff @(posedge clk_link_rx) begin
    for (int i = 0; i < LANES; i++) begin
      changed[i]     <= history[i][19:16] != history[i][3:0];
      differs[i]     <= aligned[i] != aligned[FRAME];
      run_empty[i]   <= run_length[i] == '0;
      run_longer[i]  <= run_length[i] >= best_length[i];
      centre_left[i] <= centre_steps[i] != '0;
    end
    tap_end        <= tap == 8'd127;
    frame_slip_end <= slip_try == 4'd7;
    lane_slip_end  <= slip_try == 4'd11;
    all_locked     <= &locked;
  end

  // last is set in the cycle in which count reaches the final count of a
  // timed state. Every transition clears count, so the flag is formed a cycle
  // early from count and the state alone.
  always_comb
    case (state)
      SWEEP_LOAD, CENTRE_LOAD:   ending = count == COUNT_BITS'(2);
      SWEEP_SETTLE:              ending = count == COUNT_BITS'(SETTLE - 1);
      SWEEP_DWELL:               ending = count == COUNT_BITS'(DWELL - 2);
      SWEEP_MOVE, DONE:          ending = count == '0;
      FRAME_SETTLE, LANE_SETTLE: ending = count == COUNT_BITS'(6);
      FRAME_CHECK, LANE_CHECK:   ending = count == COUNT_BITS'(ALIGN_DWELL - 2);
      default:                   ending = 1'b0;
    endcase

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx)
      last <= 1'b0;
    else
      last <= ending;

  assign delay_direction = 1'b0;

  // Steps to each eye's centre, loaded through the load state and counted down
  // at count 3 of every move. The enables are registered a cycle ahead, because
  // the state decode in front of 119 enables spread over 20 rows of the left
  // edge missed clk_link_rx. A load that runs on into the first move cycle
  // writes the same values again.
  always_ff @(posedge clk_link_rx) begin
    centre_load <= state == CENTRE_LOAD;
    for (int i = 0; i < LANES; i++) begin
      centre_step[i] <= state == CENTRE_MOVE && count[1:0] == 2'd2 && centre_left[i];
      if (centre_load)
        centre_steps[i] <= best_start[i] + best_length[i][7:1];
      else if (centre_step[i])
        centre_steps[i] <= centre_steps[i] - 7'd1;
    end
  end

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      state       <= SWEEP_LOAD;
      count       <= '0;
      tap         <= '0;
      slip_try    <= '0;
      frame_base  <= '0;
      frame_attempt <= '0;
      slip        <= '0;
      locked      <= '0;
      error       <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= '0;
      trained     <= 1'b0;
      run_start   <= '0;
      run_length  <= '0;
      best_start  <= '0;
      best_length <= '0;
      frame_marker_seen <= 1'b0;
    end else begin
      count <= count + 1'b1;

      case (state)
        // sweep every lane's delay from tap 0 to 127
        SWEEP_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          run_length  <= '0;
          best_length <= '0;
          slip        <= '0;
          locked      <= '0;
          if (last) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            state       <= SWEEP_SETTLE;
          end
        end

        // one cycle longer than SETTLE, because the change flags are registered
        SWEEP_SETTLE:
          if (last) begin
            count <= '0;
            error <= '0;
            state <= SWEEP_DWELL;
          end

        // the pattern repeats every four words, so any change is an error
        SWEEP_DWELL: begin
          error <= error | changed;
          if (last) begin
            count <= '0;
            state <= SWEEP_EVAL;
          end
        end

        // longest error-free run of taps per lane
        SWEEP_EVAL: begin
          for (int i = 0; i < LANES; i++)
            if (error[i])
              run_length[i] <= '0;
            else begin
              run_length[i] <= run_length[i] + 8'd1;
              if (run_empty[i])
                run_start[i] <= tap[6:0];
              if (run_longer[i]) begin
                best_length[i] <= run_length[i] + 8'd1;
                best_start[i]  <= run_empty[i] ? tap[6:0] : run_start[i];
              end
            end
          count <= '0;
          if (tap_end)
            state <= CENTRE_LOAD;
          else begin
            delay_move <= '1;
            state      <= SWEEP_MOVE;
          end
        end

        SWEEP_MOVE:
          if (last) begin
            delay_move <= '0;
            tap        <= tap + 8'd1;
            count      <= '0;
            state      <= SWEEP_SETTLE;
          end

        // back to tap 0, then up to the centre of each lane's eye
        CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          if (last) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            state       <= eyes_open ? CENTRE_MOVE : SWEEP_LOAD;
          end
        end

        // one move every four cycles, placed after the centre_left update
        CENTRE_MOVE: begin
          for (int i = 0; i < LANES; i++)
            delay_move[i] <= (count[1:0] == 2'd1) && centre_left[i];
          if (count[1:0] == 2'd3)
            tap <= tap + 8'd1;
          if (tap[7] && count[1:0] == 2'd3) begin
            count    <= '0;
            slip_try <= 4'd4;
            state    <= FRAME_SETTLE;
          end
        end

        // frame lane first, at slip 4 to 7, on the nibble that holds the F
        FRAME_SETTLE: begin
          slip[FRAME] <= slip_try;
          frame_marker_seen <= 1'b0;
          error[FRAME] <= 1'b0;
          if (last) begin
            count <= '0;
            state <= FRAME_CHECK;
          end
        end

        FRAME_CHECK: begin
          if (aligned[FRAME] == 4'hF)
            frame_marker_seen <= 1'b1;
          else if (aligned[FRAME] != 4'h0)
            error[FRAME] <= 1'b1;
          if (last) begin
            count <= '0;
            if (!error[FRAME] && frame_marker_seen) begin
              locked[FRAME] <= 1'b1;
              frame_base    <= slip_try;
              frame_attempt <= '0;
              slip_try      <= '0;
              state         <= LANE_SETTLE;
            end else if (frame_slip_end)
              state <= SWEEP_LOAD;
            else begin
              slip_try <= slip_try + 4'd1;
              state    <= FRAME_SETTLE;
            end
          end
        end

        // every data lane tries slips 0 to 11 against the frame lane
        LANE_SETTLE: begin
          for (int i = 0; i < FRAME; i++)
            if (!locked[i]) begin
              slip[i]  <= slip_try;
              error[i] <= 1'b0;
            end
          if (last) begin
            count <= '0;
            state <= LANE_CHECK;
          end
        end

        LANE_CHECK: begin
          for (int i = 0; i < FRAME; i++)
            if (differs[i])
              error[i] <= 1'b1;
          if (last) begin
            count <= '0;
            for (int i = 0; i < FRAME; i++)
              if (!locked[i] && !error[i])
                locked[i] <= 1'b1;
            if (lane_slip_end)
              state <= DONE;
            else begin
              slip_try <= slip_try + 4'd1;
              state    <= LANE_SETTLE;
            end
          end
        end

        // Centring adds up to 1.9 bit times per lane, so the lanes can spread
        // over more than the window holds around the first frame slip. The frame
        // lane then moves a whole word earlier or later and the lanes try again.
        // The decision waits a cycle for all_locked.
        DONE:
          if (last) begin
            if (all_locked)
              trained <= 1'b1;
            else begin
              count         <= '0;
              slip_try      <= '0;
              locked        <= '0;
              locked[FRAME] <= 1'b1;
              frame_attempt <= frame_attempt + 2'd1;
              slip[FRAME]   <= (frame_attempt == 2'd0) ? frame_base - 4'd4 : frame_base + 4'd4;
              state         <= (frame_attempt == 2'd2) ? SWEEP_LOAD : LANE_SETTLE;
            end
          end

        default: ;
      endcase
    end

  // aligned word, one register more than needed, so that the zero flag of
  // the word can be formed in two steps
  // link_piece takes the aligned word and registers it itself, in step with
  // code and word.
  logic [FRAME-1:0] nibble_zero;

  always_ff @(posedge clk_link_rx) begin
    aligned_code <= aligned[FRAME];
    for (int i = 0; i < FRAME; i++) begin
      aligned_word[4*i +: 4] <= aligned[i];
      nibble_zero[i]         <= aligned[i] == '0;
    end

    code      <= aligned_code;
    word      <= aligned_word;
    word_zero <= &nibble_zero;
  end

endmodule
