module link_tx
  import rrs_pkg::*;
  import link_crc_pkg::*;
(
  input  logic       clk_link_tx,
  input  logic       rst_link_tx,

  input  logic       trained,
  input  logic [1:0] epoch,

  input  logic       request_valid,
  input  issue_t     request,
  output logic       request_ready,

  output logic [3:0]  tx_code,
  output logic [15:0] tx_word
);

  localparam int LINK_UP_COUNT = 8;

  typedef enum logic [1:0] {
    TRAIN,
    LINK_UP,
    RUN,
    SEND
  } state_e;

  state_e       state;
  logic         trained_sync;
  logic [1:0]   epoch_sync;
  logic [3:0]   count;
  logic [127:0] message;

  logic         prepared;
  logic         preparing;
  logic [2:0]   prepare_count;
  logic [111:0] prepare_message;
  logic [15:0]  check;

  cdc_sync #(.WIDTH(1)) trained_cross (
    .clk (clk_link_tx),
    .rst (rst_link_tx),
    .d   (trained),
    .q   (trained_sync)
  );

  // The epoch changes only while the link is down, long before LINK_UP is
  // sent, so two flops per bit are enough.
  cdc_sync #(.WIDTH(2)) epoch_cross (
    .clk (clk_link_tx),
    .rst (rst_link_tx),
    .d   (epoch),
    .q   (epoch_sync)
  );

  // check over request bits 111..0, one 16-bit word per cycle from the top,
  // while the previous request is sent
  assign request_ready = !rst_link_tx && trained_sync && !preparing && !prepared &&
                         (state == RUN || state == SEND);

  always_ff @(posedge clk_link_tx)
    if (rst_link_tx || !trained_sync) begin
      preparing <= 1'b0;
      prepared  <= 1'b0;
    end else if (request_valid && request_ready) begin
      preparing       <= 1'b1;
      prepare_count   <= 3'd6;
      check           <= 16'hFFFF;
      prepare_message <= {request.offset, request.lba, 10'd0, request.words,
                          request.block_4k, request.pi_present, request.epoch,
                          request.gen, request.tag};
    end else if (preparing) begin
      check         <= crc16_ccitt(check, {48'd0, prepare_message[16*prepare_count +: 16]}, 16);
      prepare_count <= prepare_count - 3'd1;
      if (prepare_count == 3'd0) begin
        preparing <= 1'b0;
        prepared  <= 1'b1;
      end
    end else if (prepared && state == RUN)
      prepared <= 1'b0;

  // message sequencer
  always_ff @(posedge clk_link_tx)
    if (rst_link_tx) begin
      state   <= TRAIN;
      count   <= '0;
      tx_code <= FC_IDLE;
      tx_word <= '0;
    end else begin
      count   <= count + 4'd1;
      tx_code <= FC_IDLE;
      tx_word <= '0;

      case (state)
        // control messages are two words, word 0 then word 1
        TRAIN: begin
          tx_code <= FC_CONTROL;
          tx_word <= count[0] ? 16'h0000 : CTRL_TRAIN_REQ;
          if (count[0] && trained_sync) begin
            count <= '0;
            state <= LINK_UP;
          end
        end

        LINK_UP: begin
          tx_code <= FC_CONTROL;
          tx_word <= count[0] ? {14'd0, epoch_sync} : CTRL_LINK_UP;
          if (count == 4'(2 * LINK_UP_COUNT - 1))
            state <= RUN;
        end

        RUN:
          if (!trained_sync) begin
            count <= '0;
            state <= TRAIN;
          end else if (prepared) begin
            tx_code <= FC_HEADER;
            tx_word <= prepare_message[15:0];
            message <= {check, prepare_message};
            count   <= 4'd1;
            state   <= SEND;
          end

        default: begin
          tx_code <= (count == 4'd7) ? FC_TRAILER : FC_PAYLOAD;
          tx_word <= message[16*count[2:0] +: 16];
          if (count == 4'd7)
            state <= RUN;
        end
      endcase
    end

endmodule
