module link_rx_io #(
  parameter int LANES = 17
) (
  input  logic                  link_rx_clk,
  input  logic                  link_rx_frame,
  input  logic [15:0]           link_rx_data,

  input  logic                  eclk_stop,
  input  logic                  gear_reset,
  output logic                  clk_link_rx,

  input  logic                  delay_loadn,
  input  logic                  delay_direction,
  input  logic [LANES-1:0]      delay_move,
  output logic [LANES-1:0][3:0] lane_bits
);

  logic             eclk;
  logic [LANES-1:0] pins;
  logic [LANES-1:0] delayed;

  // edge clock and x2 gearing
  ECLKSYNCB eclk_sync (
    .ECLKI (link_rx_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_rx)
  );

  // lane 16 is the frame lane
  assign pins = {link_rx_frame, link_rx_data};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (pins[i]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction),
      .Z         (delayed[i]),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Q0 holds the earliest bit
    IDDRX2F gearing (
      .D       (delayed[i]),
      .SCLK    (clk_link_rx),
      .ECLK    (eclk),
      .RST     (gear_reset),
      .ALIGNWD (1'b0),
      .Q3      (lane_bits[i][3]),
      .Q2      (lane_bits[i][2]),
      .Q1      (lane_bits[i][1]),
      .Q0      (lane_bits[i][0])
    );
  end

endmodule
