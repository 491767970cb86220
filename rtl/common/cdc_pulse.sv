module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // source toggle
  // The toggle has an initial value and no reset, because clearing it at a
  // source reset would look like a pulse to the destination.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst)
      toggle <= ~toggle;

  // destination edge detect
  logic       toggle_seen;
  logic       toggle_last;
  logic [1:0] settle;

  cdc_sync #(.WIDTH(1)) sync_toggle (
    .clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_seen)
  );

  // After a destination reset the synchronizer refills for two cycles, and
  // the edge detector only follows it until then, so no false pulse is given.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      toggle_last <= 1'b0;
      settle <= '0;
      dst_pulse <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      dst_pulse <= (settle == 2'd3) && (toggle_seen != toggle_last);
    end

endmodule
