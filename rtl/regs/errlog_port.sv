// One port's error-log entry as the three 32-bit words that the log writes, kept beside the
// port's framer, so that 32 bits of each port cross to the register unit instead of the
// entry's 91. The words follow the framer's entry one cycle later and shift once for each of
// the first two words that the log takes (step high in its WORD0 and WORD1 cycles). The framer
// holds its entry until the log has taken the third word, so the words are the entry's words
// throughout a transfer.
module errlog_port
  import rrs_pkg::*;
(
  input  logic        clk,
  input  errlog_t     entry,
  input  logic        step,
  output logic [31:0] word
);

  logic [31:0] second, third;

  always_ff @(posedge clk) begin
    third  <= entry.detail;
    second <= step ? third : entry.good_bytes;
    word   <= step ? second : {5'd0, entry.port, entry.status, entry.cid};
  end

endmodule
