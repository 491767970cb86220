module reg_errlog_word
  import rrs_pkg::*;
(
  input  errlog_t     entry,
  input  logic [2:0]  select,
  output logic [31:0] word
);

  // one-hot select per word, which maps to far fewer LUTs than an indexed mux
  assign word = ({5'd0, entry.port, entry.status, entry.cid} & {32{select[0]}}) |
                (entry.good_bytes & {32{select[1]}}) |
                (entry.detail & {32{select[2]}});

endmodule
