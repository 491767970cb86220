module piece_crc
  import link_crc_pkg::*;
(
  input  logic        clk_link_rx,
  input  logic        header,
  input  logic [31:0] data_part,
  input  logic [31:0] trailer,
  output logic [3:0]  match
);

  // One word step of the state reads up to 19 state bits per output bit,
  // which with the data part took three LUT levels in one cycle of the loop.
  // Two accumulators therefore take the payload words in turn. While one
  // adds its word's data part to the registered step of the other, the
  // other's step over two words is formed in two parts (step). The CRC of the
  // piece is the accumulator of the last word plus the other one stepped by
  // one word (tail). At the header the accumulator of the odd words starts
  // from the initial value and that of the even words from zero.
  logic [31:0]      sum;
  logic [1:0][31:0] step;
  logic [1:0][31:0] tail;
  logic [31:0]      result;

  always_ff @(posedge clk_link_rx) begin
    if (header) begin
      sum  <= 32'hFFFFFFFF;
      step <= '0;
    end else begin
      sum <= step[0] ^ step[1] ^ data_part;
      for (int h = 0; h < 2; h++)
        step[h] <= crc32_two_word_part(sum, h);
    end

    for (int h = 0; h < 2; h++)
      tail[h] <= crc32_state_part(sum, h);
    result <= sum ^ tail[0] ^ tail[1];

    for (int i = 0; i < 4; i++)
      match[i] <= ~result[8*i +: 8] == trailer[8*i +: 8];
  end

endmodule
