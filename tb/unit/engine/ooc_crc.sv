module ooc_crc (
  input  logic        clk,
  input  logic [63:0] data_in,
  input  logic [15:0] seed_in,
  input  logic        word_in,
  output logic [15:0] crc_out,
  output logic [15:0] advanced_out
);

  logic [63:0] data;
  logic [15:0] seed;
  logic        word;
  logic [15:0] crc;
  logic [15:0] crc_advanced;

  always_ff @(posedge clk) begin
    data <= data_in;
    seed <= seed_in;
    word <= word_in;
    crc_out <= crc;
    advanced_out <= crc_advanced;
  end

  pi_crc u_crc (.*);

endmodule
