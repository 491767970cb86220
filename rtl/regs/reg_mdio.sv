module reg_mdio #(
  // 18 cycles of 87.5 MHz give 206 ns per MDC phase, 2.43 MHz
  parameter int HALF_PERIOD = 18
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS     = 64;
  localparam int PREAMBLE_BITS  = 32;
  localparam int TURNAROUND_BIT = 46;
  localparam int DATA_BIT       = 48;

  logic mdio_sampled;
  cdc_sync #(.WIDTH(1)) in_sync (
    .clk (clk),
    .rst (rst),
    .d   (mdio_in),
    .q   (mdio_sampled)
  );

  logic [5:0]  phase;
  logic [5:0]  bit_count;
  logic [31:0] frame;
  logic        reading;

  // the output bit changes with the falling MDC edge, the input is taken at the rising one
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        phase     <= '0;
        bit_count <= '0;
        frame     <= {2'b01, read ? 2'b10 : 2'b01, phy, register, read ? 2'b11 : 2'b10,
                      read ? 16'hFFFF : write_data};
      end
    end else begin
      phase <= (phase == 6'(2 * HALF_PERIOD - 1)) ? '0 : phase + 6'd1;

      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= bit_count < 6'(PREAMBLE_BITS) ? 1'b1 : frame[31];
        mdio_oe  <= !(reading && bit_count >= 6'(TURNAROUND_BIT));
        if (bit_count >= 6'(PREAMBLE_BITS)) frame <= {frame[30:0], 1'b0};
      end

      if (phase == 6'(HALF_PERIOD)) begin
        mdc <= 1'b1;
        if (reading && bit_count >= 6'(DATA_BIT)) read_data <= {read_data[14:0], mdio_sampled};
      end

      if (phase == 6'(2 * HALF_PERIOD - 1)) begin
        bit_count <= bit_count + 6'd1;
        if (bit_count == 6'(FRAME_BITS - 1)) begin
          busy    <= 1'b0;
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
