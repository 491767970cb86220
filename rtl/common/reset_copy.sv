module reset_copy (
  input  logic clk,
  input  logic domain_reset,
  output logic rst
);

  // Each stage is set by the one before it, so an assertion passes straight
  // through without a clock and a release takes two edges of clk. The first
  // stage can sit between the reset controller and the unit, which splits the
  // distance into two timed hops. Keep stops Yosys from merging the copies of a
  // domain back into one flip-flop.
  /* verilator lint_off PROCASSINIT */
  logic relay = 1'b1;
  logic copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk or posedge domain_reset)
    if (domain_reset) relay <= 1'b1;
    else              relay <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge relay)
    if (relay) copy <= 1'b1;
    else       copy <= 1'b0;

  assign rst = copy;

endmodule
