module link_decoder
  import rrs_pkg::*;
(
  input  logic        clk_link_rx,
  input  logic        rst_link_rx,

  input  logic        trained,
  input  logic [3:0]  code_in,
  input  logic [63:0] word_in,
  input  logic        word_zero_in,

  output logic        valid,
  output logic [3:0]  code,
  output logic [63:0] word,
  output logic        framing_lost
);

  localparam int PATTERN_END_IDLES = 8;

  typedef enum logic [1:0] {
    WAIT_TRAINED,
    WAIT_PATTERN_END,
    RUN,
    LOST
  } state_e;

  state_e     state;
  logic [3:0] idle_count;
  logic       in_piece;
  logic [5:0] payload_count;
  logic       payload_none;
  logic       payload_full;
  logic       known_code;
  logic       starts_run;
  logic       sequence_error;

  // flags for an empty and a full piece, kept beside payload_count so that
  // the sequence check needs no compare of the count
  always_comb begin
    known_code = code_in inside {FC_IDLE, FC_HEADER, FC_PAYLOAD, FC_TRAILER, FC_CONTROL};

    // a piece fills consecutive word times
    sequence_error = 1'b0;
    case (code_in)
      FC_HEADER:  sequence_error = in_piece;
      FC_PAYLOAD: sequence_error = !in_piece || payload_full;
      FC_TRAILER: sequence_error = !in_piece || payload_none;
      default:    sequence_error = in_piece;
    endcase

    starts_run = code_in == FC_HEADER || code_in == FC_CONTROL;
  end

  always_ff @(posedge clk_link_rx)
    if (rst_link_rx) begin
      state         <= WAIT_TRAINED;
      idle_count    <= '0;
      in_piece      <= 1'b0;
      payload_count <= '0;
      payload_none  <= 1'b1;
      payload_full  <= 1'b0;
      framing_lost  <= 1'b0;
      valid         <= 1'b0;
    end else begin
      valid <= 1'b0;
      case (state)
        WAIT_TRAINED:
          if (trained)
            state <= WAIT_PATTERN_END;

        // the shelf controller sends the training pattern until it sees
        // LINK_UP, and the pattern never holds more than three IDLE codes in a row
        WAIT_PATTERN_END:
          if (starts_run) begin
            state         <= RUN;
            in_piece      <= code_in == FC_HEADER;
            payload_count <= '0;
            payload_none  <= 1'b1;
            payload_full  <= 1'b0;
            valid         <= 1'b1;
          end else if (code_in == FC_IDLE && word_zero_in) begin
            idle_count <= idle_count + 4'd1;
            if (idle_count == 4'(PATTERN_END_IDLES - 1))
              state <= RUN;
          end else
            idle_count <= '0;

        RUN:
          if (!known_code || sequence_error) begin
            state        <= LOST;
            framing_lost <= 1'b1;
          end else begin
            valid <= code_in != FC_IDLE;
            case (code_in)
              FC_HEADER: begin
                in_piece      <= 1'b1;
                payload_count <= '0;
                payload_none  <= 1'b1;
                payload_full  <= 1'b0;
              end
              FC_PAYLOAD: begin
                payload_count <= payload_count + 6'd1;
                payload_none  <= 1'b0;
                payload_full  <= payload_count == 6'(CHUNK_WORDS - 1);
              end
              FC_TRAILER:
                in_piece <= 1'b0;
              default: ;
            endcase
          end

        default: ;
      endcase
    end

  always_ff @(posedge clk_link_rx) begin
    code <= code_in;
    word <= word_in;
  end

endmodule
