module crc16_t10 (
  input  logic [15:0] state,
  input  logic [63:0] data,
  output logic [15:0] next
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // One bit of state or data at a time through the serial CRC gives the columns
  // of the parallel matrices. Stream byte k sits in bits 8k+7..8k and enters
  // most significant bit first.
  function automatic logic [15:0] serial(input logic [15:0] start, input logic [63:0] bits);
    logic [15:0] value;
    value = start;
    for (int k = 0; k < 8; k++)
      for (int i = 7; i >= 0; i--)
        value = {value[14:0], 1'b0} ^ (POLY & {16{value[15] ^ bits[8*k + i]}});
    return value;
  endfunction

  typedef logic [15:0][15:0] state_matrix_t;
  typedef logic [15:0][63:0] data_matrix_t;

  function automatic state_matrix_t state_matrix();
    state_matrix_t rows = '0;
    for (int j = 0; j < 16; j++) begin
      logic [15:0] column = serial(16'(1) << j, 64'd0);
      for (int i = 0; i < 16; i++)
        rows[i][j] = column[i];
    end
    return rows;
  endfunction

  function automatic data_matrix_t data_matrix();
    data_matrix_t rows = '0;
    for (int j = 0; j < 64; j++) begin
      logic [15:0] column = serial(16'd0, 64'(1) << j);
      for (int i = 0; i < 16; i++)
        rows[i][j] = column[i];
    end
    return rows;
  endfunction

  localparam state_matrix_t STATE_ROWS = state_matrix();
  localparam data_matrix_t  DATA_ROWS  = data_matrix();

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign next[i] = ^(state & STATE_ROWS[i]) ^ ^(data & DATA_ROWS[i]);
  end

endmodule
