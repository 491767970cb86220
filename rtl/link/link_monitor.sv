module link_monitor #(
  parameter int STOP_TIMEOUT = 40
) (
  input  logic clk_core,
  input  logic rst_core,

  input  logic link_rx_reset,
  input  logic activity,
  input  logic trained,
  input  logic framing_lost,
  input  logic retrain,

  output logic link_up,
  output logic link_rx_reset_req,
  output logic stat_retrain,
  output logic stat_framing_error,
  output logic stat_link_lost
);

  typedef enum logic [1:0] {
    TRAINING,
    UP,
    REQUEST_RESET,
    WAIT_RELEASE
  } state_e;

  state_e     state;
  logic       reset_sync;
  logic       activity_sync;
  logic       activity_last;
  logic       trained_sync;
  logic       framing_sync;
  logic       framing_last;
  logic [5:0] quiet;
  logic       clock_stopped;

  cdc_sync #(.WIDTH(4)) level_cross (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({link_rx_reset, activity, trained, framing_lost}),
    .q   ({reset_sync, activity_sync, trained_sync, framing_sync})
  );

  // The activity level toggles every four link_rx cycles, so at most 27 ns
  // pass between edges. 40 quiet core cycles (457 ns) mean a stopped clock.
  always_ff @(posedge clk_core)
    if (rst_core) begin
      activity_last <= 1'b0;
      quiet         <= '0;
      clock_stopped <= 1'b0;
    end else begin
      activity_last <= activity_sync;
      if (activity_sync != activity_last || reset_sync)
        quiet <= '0;
      else if (!clock_stopped)
        quiet <= quiet + 6'd1;
      clock_stopped <= !reset_sync && activity_sync == activity_last &&
                       quiet >= 6'(STOP_TIMEOUT - 1);
    end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state              <= TRAINING;
      link_up            <= 1'b0;
      link_rx_reset_req  <= 1'b0;
      framing_last       <= 1'b0;
      stat_retrain       <= 1'b0;
      stat_framing_error <= 1'b0;
      stat_link_lost     <= 1'b0;
    end else begin
      framing_last       <= framing_sync;
      stat_framing_error <= framing_sync && !framing_last;
      stat_retrain       <= 1'b0;
      stat_link_lost     <= 1'b0;

      case (state)
        TRAINING:
          if (retrain || framing_sync || clock_stopped) begin
            link_rx_reset_req <= 1'b1;
            stat_retrain      <= 1'b1;
            state             <= REQUEST_RESET;
          end else if (trained_sync && !reset_sync) begin
            link_up <= 1'b1;
            state   <= UP;
          end

        UP:
          if (retrain || framing_sync || clock_stopped || reset_sync || !trained_sync) begin
            link_up           <= 1'b0;
            link_rx_reset_req <= 1'b1;
            stat_retrain      <= 1'b1;
            stat_link_lost    <= !retrain;
            state             <= REQUEST_RESET;
          end

        REQUEST_RESET:
          if (reset_sync) begin
            link_rx_reset_req <= 1'b0;
            state             <= WAIT_RELEASE;
          end

        default:
          if (!reset_sync)
            state <= TRAINING;
      endcase
    end

endmodule
