module mac_rx
  import mac_pkg::*;
  import rrs_pkg::ETHERTYPE;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        forget,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,

  input  logic [47:0] mac_data,
  input  logic        mac_valid,

  input  logic        fifo_room,
  input  logic        fifo_stop,
  output logic        fifo_we,
  output logic [2:0]  fifo_index,
  output logic [32:0] fifo_data,
  output logic        fifo_commit,

  output logic        fcs_error,
  output logic        dropped
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME,
    FINISH
  } state_e;

  state_e      state;
  logic [7:0]  rx_byte;
  logic        rx_dv;
  logic        rx_er;
  logic [7:0]  data;
  logic        data_dv;
  logic        data_er;
  logic        data_sfd;
  logic        data_preamble;
  logic        data_type_high;
  logic        data_type_low;
  logic        mac_pending_valid;
  logic [47:0] mac_active;
  logic        mac_known;
  logic        mac_load;
  logic [47:0] mac_shift;
  logic [10:0] count;
  logic [31:0] crc;
  logic [23:0] word;
  logic        keep;
  logic        dest_ok;
  logic        type_high_ok;
  logic        type_ok;
  logic        rx_error;
  logic        start;
  logic        advance;
  logic        in_header;
  logic        at_type_high;
  logic        at_type_low;
  logic        at_word_end;
  logic        judge;
  logic        fcs_ok;
  logic        length_ok;
  logic        accept;

  // ddr byte, low nibble on the rising edge
  always_ff @(posedge clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

  // byte compares one stage ahead of the parser
  always_ff @(posedge clk) begin
    data           <= rx_byte;
    data_dv        <= rx_dv;
    data_er        <= rx_er;
    data_sfd       <= rx_byte == SFD_BYTE;
    data_preamble  <= rx_byte == PREAMBLE_BYTE;
    data_type_high <= rx_byte == ETHERTYPE[15:8];
    data_type_low  <= rx_byte == ETHERTYPE[7:0];
  end

  // station address, mac_data holds until the next transfer
  always_ff @(posedge clk)
    if (rst)
      mac_pending_valid <= 1'b0;
    else if (mac_valid)
      mac_pending_valid <= 1'b1;

  // the active copy outlives an rx reset alone and changes between frames only,
  // a frame that starts right after the reset then need not wait for the handshake
  assign mac_load = !rst && mac_pending_valid && (state == WAIT_IDLE || state == IDLE);

  always_ff @(posedge clk)
    if (mac_load)
      mac_active <= mac_data;

  always_ff @(posedge clk or posedge forget)
    if (forget)
      mac_known <= 1'b0;
    else if (mac_load)
      mac_known <= 1'b1;

  assign start   = data_dv && data_sfd && (state == IDLE || state == PREAMBLE);
  assign advance = state == FRAME && data_dv;

  // frame state
  always_ff @(posedge clk)
    if (rst)
      state <= WAIT_IDLE;
    else
      case (state)
        WAIT_IDLE:
          if (!data_dv)
            state <= IDLE;
        IDLE, PREAMBLE:
          if (start)
            state <= FRAME;
          else if (!data_dv)
            state <= IDLE;
          else if (data_preamble)
            state <= PREAMBLE;
          else
            state <= WAIT_IDLE;
        FRAME:
          if (!data_dv)
            state <= FINISH;
        FINISH:
          if (!data_dv)
            state <= IDLE;
          else if (data_preamble)
            state <= PREAMBLE;
          else
            state <= WAIT_IDLE;
        default:
          state <= WAIT_IDLE;
      endcase

  // header checks, fcs and length
  // The count compares are registered as flags for the next byte.
  always_ff @(posedge clk)
    if (start) begin
      count        <= '0;
      in_header    <= 1'b1;
      at_type_high <= 1'b0;
      at_type_low  <= 1'b0;
      at_word_end  <= 1'b0;
      crc          <= CRC_INIT;
      dest_ok      <= 1'b1;
      type_ok      <= 1'b0;
      rx_error     <= 1'b0;
      mac_shift    <= mac_active;
      keep         <= mac_known && fifo_room && !fifo_stop;
    end else if (advance) begin
      crc  <= crc32_byte(crc, data);
      word <= {word[15:0], data};
      if (count != '1)
        count <= count + 1'b1;
      in_header    <= count < 11'd5;
      at_type_high <= count == 11'd11;
      at_type_low  <= count == 11'd12;
      at_word_end  <= count < 11'd31 && count[1:0] == 2'd2;
      if (in_header) begin
        dest_ok   <= dest_ok && data == mac_shift[47:40];
        mac_shift <= {mac_shift[39:0], 8'h00};
      end
      if (at_type_high)
        type_high_ok <= data_type_high;
      if (at_type_low)
        type_ok <= type_high_ok && data_type_low;
      if (data_er)
        rx_error <= 1'b1;
      if (fifo_stop)
        keep <= 1'b0;
    end

  // first 32 bytes into the fifo
  always_ff @(posedge clk)
    if (rst)
      fifo_we <= 1'b0;
    else
      fifo_we <= advance && keep && !fifo_stop && at_word_end;

  always_ff @(posedge clk) begin
    fifo_index <= count[4:2];
    fifo_data  <= {count[4:2] == 3'd7, word, data};
  end

  // The checks of a finished frame are registered in FINISH and the result
  // leaves a cycle later. The next frame cannot write the fifo before then.
  always_ff @(posedge clk) begin
    judge     <= !rst && state == FINISH;
    fcs_ok    <= crc == CRC_RESIDUE && !rx_error;
    length_ok <= count >= 11'(RX_FRAME_MIN) && count <= 11'(RX_FRAME_MAX);
    accept    <= keep && !fifo_stop && dest_ok && type_ok;
  end

  // frame result
  always_ff @(posedge clk)
    if (rst) begin
      fifo_commit <= 1'b0;
      fcs_error   <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      fifo_commit <= 1'b0;
      fcs_error   <= 1'b0;
      dropped     <= 1'b0;
      if (judge) begin
        if (!fcs_ok)
          fcs_error <= 1'b1;
        else if (accept && length_ok)
          fifo_commit <= 1'b1;
        else
          dropped <= 1'b1;
      end
    end

endmodule
