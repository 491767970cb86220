module link_tx_io (
  input  logic        eclk_link_tx,
  input  logic        eclk_stop,
  input  logic        gear_reset,
  output logic        clk_link_tx,

  input  logic [3:0]  tx_code,
  input  logic [15:0] tx_word,

  output logic        link_tx_clk,
  output logic        link_tx_frame,
  output logic [3:0]  link_tx_data
);

  logic eclk;

  // edge clock and x2 gearing
  ECLKSYNCB eclk_sync (
    .ECLKI (eclk_link_tx),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_tx)
  );

  // output cells, D0 goes first
  for (genvar i = 0; i < 4; i++) begin : g_lane
    ODDRX2F data_cell (
      .SCLK (clk_link_tx),
      .ECLK (eclk),
      .RST  (gear_reset),
      .D3   (tx_word[4*i+3]),
      .D2   (tx_word[4*i+2]),
      .D1   (tx_word[4*i+1]),
      .D0   (tx_word[4*i]),
      .Q    (link_tx_data[i])
    );
  end

  ODDRX2F frame_cell (
    .SCLK (clk_link_tx),
    .ECLK (eclk),
    .RST  (gear_reset),
    .D3   (tx_code[3]),
    .D2   (tx_code[2]),
    .D1   (tx_code[1]),
    .D0   (tx_code[0]),
    .Q    (link_tx_frame)
  );

  // forwarded clock, edge aligned with the data
  ODDRX2F clock_cell (
    .SCLK (clk_link_tx),
    .ECLK (eclk),
    .RST  (gear_reset),
    .D3   (1'b0),
    .D2   (1'b1),
    .D1   (1'b0),
    .D0   (1'b1),
    .Q    (link_tx_clk)
  );

endmodule
