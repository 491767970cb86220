module pi_crc (
  input  logic        clk,

  input  logic [63:0] data,
  input  logic [15:0] seed,
  input  logic        word,

  output logic [15:0] crc,
  output logic [15:0] crc_advanced
);

  // The CRC of a word is split into a data term, registered two stages ahead, and
  // the state term, so the loop is the 16x16 state matrix and one XOR. A loop
  // cycle without a data word clears the state, so a block start needs no mux in
  // the loop. A block resumed from a port context enters through seed, which
  // holds the saved state already advanced over 64 bits.
  logic [3:0][15:0] part;
  logic [15:0]      seed_held;
  logic [15:0]      term;

  // data term per 16-bit quarter, so each stage is two LUT levels deep
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [15:0] quarter_term;

    crc16_t10 u_data_term (
      .state (16'h0000),
      .data  (64'(data[16*q +: 16]) << (16 * q)),
      .next  (quarter_term)
    );

    always_ff @(posedge clk)
      part[q] <= quarter_term;
  end

  always_ff @(posedge clk) begin
    seed_held <= seed;
    term      <= part[0] ^ part[1] ^ part[2] ^ part[3] ^ seed_held;
  end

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
