module link_gear_sync (
  input  logic clk_core,
  input  logic rst_core,
  input  logic domain_reset,
  output logic eclk_stop,
  output logic gear_reset
);

  // Once in every reset of the geared domain the edge clock is stopped, the
  // divider and the DDR cells are reset, and the edge clock is started again, so
  // that every x2 cell of the bank starts on the same word boundary. The domain's
  // own clock pauses meanwhile, so this runs in clk_core.
  typedef enum logic [2:0] {
    WAIT_RESET,
    STOP_CLOCK,
    RESET_DIVIDER,
    RELEASE_DIVIDER,
    DONE
  } state_e;

  state_e     state;
  logic [2:0] count;
  logic       reset_seen;

  cdc_sync #(.WIDTH(1)) reset_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (domain_reset),
    .q   (reset_seen)
  );

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state      <= WAIT_RESET;
      count      <= '0;
      eclk_stop  <= 1'b0;
      gear_reset <= 1'b0;
    end else begin
      count <= count + 3'd1;
      case (state)
        WAIT_RESET:
          if (reset_seen) begin
            state     <= STOP_CLOCK;
            count     <= '0;
            eclk_stop <= 1'b1;
          end
        STOP_CLOCK:
          if (&count) begin
            state      <= RESET_DIVIDER;
            gear_reset <= 1'b1;
          end
        RESET_DIVIDER:
          if (&count) begin
            state      <= RELEASE_DIVIDER;
            gear_reset <= 1'b0;
          end
        RELEASE_DIVIDER:
          if (&count) begin
            state     <= DONE;
            eclk_stop <= 1'b0;
          end
        default:
          if (!reset_seen)
            state <= WAIT_RESET;
      endcase
    end

endmodule
