module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first;
  (* async_reg = "true" *) logic [WIDTH-1:0] second;

`ifndef CDC_METASTABILITY
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= d;
      second <= first;
    end
`else
  // Metastability model for simulation only, enabled by CDC_METASTABILITY. A
  // bit that changed within an eighth of the clock period before the edge
  // resolves to a random value, so a multi-bit value that is not Gray coded
  // shows mixed samples. The window is taken from the measured period, so the
  // module needs no time unit.
  realtime          changed [WIDTH];
  logic [WIDTH-1:0] d_last;

  initial begin
    d_last = d;
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1.0e9;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== d_last[i])
        changed[i] = $realtime;
    d_last = d;
  end

  realtime last_edge;
  realtime period;

  initial begin
    last_edge = 0.0;
    period = 0.0;
  end

  always @(posedge clk) begin
    last_edge <= $realtime;
    if (last_edge > 0.0)
      period <= $realtime - last_edge;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      first <= '0;
      second <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        first[i] <= ($realtime - changed[i] < period / 8.0) ? 1'($urandom) : d[i];
      second <= first;
    end
  end
`endif

  assign q = second;

endmodule
