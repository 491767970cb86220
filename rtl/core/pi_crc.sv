module pi_crc (
  input  logic        clk,

  input  logic [63:0] data,
  input  logic [15:0] seed,
  input  logic        word,

  output logic [15:0] crc,
  output logic [15:0] crc_advanced
);

  // The CRC of a word is split into a data term, registered one stage ahead, and
  // the state term, so the loop is the 16x16 state matrix and one XOR. A loop
  // cycle without a data word clears the state, so a block start needs no mux in
  // the loop. A block resumed from a port context enters through seed, which
  // holds the saved state already advanced over 64 bits.
  logic [15:0] data_term;
  logic [15:0] term;

  crc16_t10 u_data_term (
    .state (16'h0000),
    .data  (data),
    .next  (data_term)
  );

  always_ff @(posedge clk)
    term <= data_term ^ seed;

  crc16_t10 u_state_term (
    .state (crc),
    .data  (64'd0),
    .next  (crc_advanced)
  );

  always_ff @(posedge clk)
    if (word)
      crc <= crc_advanced ^ term;
    else
      crc <= '0;

endmodule
