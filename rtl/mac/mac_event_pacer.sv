module mac_event_pacer #(
  parameter int COUNT_BITS = 4
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic [COUNT_BITS-1:0] pending;
  logic [2:0]            spacing;
  logic                  send;
  logic                  pulse;

  // one pulse per eight source cycles keeps cdc_pulse inside its rate
  assign send = spacing == 3'd0 && pending != '0;

  always_ff @(posedge src_clk)
    if (src_rst) begin
      pending <= '0;
      spacing <= '0;
      pulse   <= 1'b0;
    end else begin
      pulse <= send;
      if (send)
        spacing <= 3'd7;
      else if (spacing != 3'd0)
        spacing <= spacing - 1'b1;
      if (src_event && !send && pending != '1)
        pending <= pending + 1'b1;
      else if (!src_event && send)
        pending <= pending - 1'b1;
    end

  cdc_pulse pulse_cross (.src_clk(src_clk), .src_rst(src_rst), .src_pulse(pulse),
                   .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse));

endmodule
