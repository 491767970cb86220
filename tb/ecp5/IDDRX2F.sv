`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // Bits are taken on both ECLK edges. SCLK rises with an ECLK rising edge, and
  // the four bits taken from the previous SCLK rising edge up to the last falling
  // ECLK edge before this one appear on Q0 (earliest) to Q3 at this SCLK edge.
  // The word is closed on the falling ECLK edge at which SCLK is low, because
  // SCLK is stable there and the result does not depend on event order.
  // ALIGNWD is not modelled here (word slip is done in CLKDIVF).
  reg [3:0] shift = 4'b0000;
  reg [3:0] word = 4'b0000;

  // A D edge inside the setup and hold window (the assumed 300 ps of the
  // receive budget) gives a random bit, as in silicon. Without it a jitter-free
  // edge on the ECLK edge is taken cleanly, and the training sweep never sees it.
  localparam real SETUP_NS = 0.150;
  localparam real HOLD_NS = 0.150;

  realtime d_change = -1.0e6;
  realtime sample_time = -1.0e6;
  reg      closed = 1'b0;
  reg      bit_taken;
  reg      hold_bit;

  initial {Q3, Q2, Q1, Q0} = 4'b0000;

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST === 1'b1) begin
      shift <= 4'b0000;
      word <= 4'b0000;
      closed = 1'b0;
    end else begin
      bit_taken = ($realtime - d_change < SETUP_NS) ? 1'($urandom & 1) : D;
      sample_time = $realtime;
      closed = ECLK === 1'b0 && SCLK === 1'b0;
      shift <= {bit_taken, shift[3:1]};
      if (closed)
        word <= {bit_taken, shift[3:1]};
    end

  // hold violation, the newest bit becomes random
  always @(D) begin
    d_change = $realtime;
    if (d_change - sample_time < HOLD_NS) begin
      hold_bit = 1'($urandom & 1);
      shift[3] <= hold_bit;
      if (closed)
        word[3] <= hold_bit;
    end
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      {Q3, Q2, Q1, Q0} <= 4'b0000;
    else
      {Q3, Q2, Q1, Q0} <= word;

endmodule
/* verilator lint_restore */
