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

  // RUN and SEND share bit 1, which gates request_ready
  typedef enum logic [1:0] {
    TRAIN   = 2'd0,
    LINK_UP = 2'd1,
    RUN     = 2'd2,
    SEND    = 2'd3
  } state_e;

  state_e       state;
  logic         trained_sync;
  logic [1:0]   epoch_sync;
  logic [3:0]   count;
  logic [1:0]   settle;
  logic [111:0] message;

  logic [6:0]   prepare_steps;
  logic         preparing;
  logic         prepared;
  logic [111:0] prepare_message;
  logic [15:0]  check;

  cdc_sync #(.WIDTH(1)) trained_cross (
    .clk (clk_link_tx),
    .rst (rst_link_tx),
    .d   (trained),
    .q   (trained_sync)
  );

  // The epoch is read only for the LINK_UP words at the end of a training,
  // a whole training after a link fall changes it, so two flops per bit are
  // enough. Only a core reset that ends next to such a word can mix its bits.
  cdc_sync #(.WIDTH(2)) epoch_cross (
    .clk (clk_link_tx),
    .rst (rst_link_tx),
    .d   (epoch),
    .q   (epoch_sync)
  );

  assign preparing = prepare_steps[0];

  // request_ready is a flip-flop, because the read side of the request FIFO
  // adds three levels behind it. It is set for the next cycle when the
  // transmitter runs and no request is taken, being prepared or waiting. A
  // request taken in the cycle in which the training is lost is dropped with
  // the one being prepared.
  always_ff @(posedge clk_link_tx or posedge rst_link_tx)
    if (rst_link_tx)
      request_ready <= 1'b0;
    else
      request_ready <= trained_sync && (state[1] || (state == LINK_UP && &count)) &&
                       !(request_valid && request_ready) && !preparing &&
                       (!prepared || state == RUN);

  // check over request bits 111..0, one 16-bit word per cycle from the top,
  // while the previous request is sent
  always_ff @(posedge clk_link_tx)
    if (rst_link_tx || !trained_sync) begin
      prepare_steps <= '0;
      prepared      <= 1'b0;
    end else if (request_valid && request_ready)
      prepare_steps <= '1;
    else if (preparing) begin
      prepare_steps <= prepare_steps >> 1;
      if (!prepare_steps[1])
        prepared <= 1'b1;
    end else if (prepared && state == RUN)
      prepared <= 1'b0;

  // The message is loaded in every cycle without a request in hand, so the
  // load does not wait for the handshake. It turns by one word per step, so
  // the word being checked is always on top, and seven steps bring it back.
  always_ff @(posedge clk_link_tx)
    if (preparing)
      prepare_message <= {prepare_message[95:0], prepare_message[111:96]};
    else if (!prepared)
      prepare_message <= {request.offset, request.lba, 5'd0, request.volume, request.words,
                          request.block_4k, request.pi_present, request.epoch,
                          request.gen, request.tag};

  always_ff @(posedge clk_link_tx)
    if (preparing)
      check <= crc16_word(check, prepare_message[111:96]);
    else if (!prepared)
      check <= 16'hFFFF;

  // The trained flag is cleared with the synchronizer by a link_tx reset, so
  // TRAIN stays silent until the flag has passed both stages. A receiver that
  // stayed trained then gets no TRAIN_REQ.
  always_ff @(posedge clk_link_tx)
    if (rst_link_tx)
      settle <= '0;
    else if (!(&settle))
      settle <= settle + 2'd1;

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
        TRAIN:
          if (!(&settle))
            count <= '0;
          else if (!count[0] && trained_sync) begin
            count <= '0;
            state <= LINK_UP;
          end else begin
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
            count   <= 4'd1;
            state   <= SEND;
          end

        SEND: begin
          tx_code <= (count[2:0] == 3'd7) ? FC_TRAILER : FC_PAYLOAD;
          tx_word <= message[15:0];
          if (count[2:0] == 3'd7)
            state <= RUN;
        end
      endcase
    end

  // words 1 to 7 of the request leave from the bottom of a shift register
  always_ff @(posedge clk_link_tx)
    if (state == RUN && prepared)
      message <= {check, prepare_message[111:16]};
    else
      message <= {16'd0, message[111:16]};

endmodule
