module reg_spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        read_req,
  output logic        write_req,
  output logic [14:0] address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam int FRAME_BITS   = 56;
  localparam int ADDRESS_END  = 16;
  localparam int DATA_START   = 24;

  // pin synchronizers
  logic [2:0] pins;
  cdc_sync #(.WIDTH(3)) pin_sync (
    .clk (clk),
    .rst (rst),
    .d   ({spi_sck, spi_cs_n, spi_mosi}),
    .q   (pins)
  );

  logic sck, selected, mosi;
  assign sck      = pins[2];
  assign selected = !pins[1];
  assign mosi     = pins[0];

  // rising edge detect
  logic sck_last;
  always_ff @(posedge clk)
    if (rst) sck_last <= 1'b0;
    else     sck_last <= sck;

  logic rise;
  assign rise = sck && !sck_last;

  // bit counter and shifters
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read;

  always_ff @(posedge clk) begin
    read_req  <= 1'b0;
    write_req <= 1'b0;

    if (rst || !selected) begin
      bit_count <= '0;
      spi_miso  <= 1'b0;
      shift_out <= '0;
    end else if (rise && bit_count != 6'(FRAME_BITS)) begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[29:0], mosi};

      if (bit_count == 6'(ADDRESS_END - 1)) begin
        address  <= {shift_in[13:0], mosi};
        is_read  <= shift_in[14];
        read_req <= shift_in[14];
      end

      // the read data must be in place by this edge, eight SCK periods after the address
      if (bit_count == 6'(DATA_START - 1)) begin
        spi_miso  <= is_read && read_data[31];
        shift_out <= is_read ? {read_data[30:0], 1'b0} : '0;
      end else if (bit_count >= 6'(DATA_START)) begin
        spi_miso  <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end

      if (bit_count == 6'(FRAME_BITS - 1)) begin
        write_data <= {shift_in[30:0], mosi};
        write_req  <= !is_read;
      end
    end
  end

endmodule
