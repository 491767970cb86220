package link_crc_pkg;

  // CRC-16/CCITT, polynomial 0x1021, highest bit first, no reflection
  function automatic logic [15:0] crc16_ccitt(input logic [15:0] crc, input logic [63:0] data,
                                              input int bits);
    logic [15:0] state;
    state = crc;
    for (int i = 63; i >= 0; i--)
      if (i < bits) begin
        if (state[15] ^ data[i])
          state = {state[14:0], 1'b0} ^ 16'h1021;
        else
          state = {state[14:0], 1'b0};
      end
    return state;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, eight bytes with byte 0 in bits 7..0
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++)
      if (state[0] ^ data[i])
        state = {1'b0, state[31:1]} ^ 32'hEDB88320;
      else
        state = {1'b0, state[31:1]};
    return state;
  endfunction

  // The serial loops above map to long XOR chains. Both steps are linear, so
  // each output bit is written instead as the parity of a constant selection
  // of {data, state}, which leaves synthesis free to balance the tree.
  typedef logic [31:0][95:0] crc32_masks_t;
  typedef logic [15:0][63:0] crc16_masks_t;

  function automatic crc32_masks_t crc32_masks();
    crc32_masks_t masks = '0;
    logic [95:0]  unit;
    logic [31:0]  out;
    for (int i = 0; i < 96; i++) begin
      unit = 96'd1 << i;
      out = crc32_serial(unit[31:0], unit[95:32]);
      for (int j = 0; j < 32; j++)
        masks[j][i] = out[j];
    end
    return masks;
  endfunction

  // header check over 48 bits from the initial value 0xFFFF
  function automatic crc16_masks_t crc16_header_masks();
    crc16_masks_t masks = '0;
    logic [15:0]  out;
    for (int i = 0; i < 48; i++) begin
      out = crc16_ccitt(16'h0000, 64'd1 << i, 48);
      for (int j = 0; j < 16; j++)
        masks[j][i] = out[j];
    end
    out = crc16_ccitt(16'hFFFF, 64'd0, 48);
    for (int j = 0; j < 16; j++)
      masks[j][63:48] = {15'd0, out[j]};
    return masks;
  endfunction

  // one 16-bit word of the request check
  typedef logic [15:0][31:0] crc16_word_masks_t;

  function automatic crc16_word_masks_t crc16_word_masks();
    crc16_word_masks_t masks = '0;
    logic [31:0]       unit;
    logic [15:0]       out;
    for (int i = 0; i < 32; i++) begin
      unit = 32'd1 << i;
      out = crc16_ccitt(unit[15:0], {48'd0, unit[31:16]}, 16);
      for (int j = 0; j < 16; j++)
        masks[j][i] = out[j];
    end
    return masks;
  endfunction

  // state step over two words, for the interleaved payload CRC
  typedef logic [31:0][31:0] crc32_step_masks_t;

  function automatic crc32_step_masks_t crc32_two_word_masks();
    crc32_step_masks_t masks = '0;
    logic [31:0]       out;
    for (int i = 0; i < 32; i++) begin
      out = crc32_serial(crc32_serial(32'd1 << i, 64'd0), 64'd0);
      for (int j = 0; j < 32; j++)
        masks[j][i] = out[j];
    end
    return masks;
  endfunction

  localparam crc32_masks_t CRC32_MASKS = crc32_masks();
  localparam crc32_step_masks_t CRC32_TWO_WORD_MASKS = crc32_two_word_masks();
  localparam crc16_masks_t CRC16_HEADER_MASKS = crc16_header_masks();
  localparam crc16_word_masks_t CRC16_WORD_MASKS = crc16_word_masks();

  // The payload CRC is split into its two linear parts, so that the data part
  // can be formed a cycle ahead and only the state steps stay in the loop.
  function automatic logic [31:0] crc32_data(input logic [63:0] data);
    logic [31:0] part;
    for (int j = 0; j < 32; j++)
      part[j] = ^(data & CRC32_MASKS[j][95:32]);
    return part;
  endfunction

  // The state steps are also formed in two parts, from state bits 15..0 and
  // 31..16, so that each part is a parity of at most 16 bits.
  function automatic logic [31:0] crc32_state_part(input logic [31:0] crc, input int half);
    logic [31:0] part;
    for (int j = 0; j < 32; j++)
      part[j] = ^(crc & CRC32_MASKS[j][31:0] & (32'hFFFF << 16 * half));
    return part;
  endfunction

  function automatic logic [31:0] crc32_two_word_part(input logic [31:0] crc, input int half);
    logic [31:0] part;
    for (int j = 0; j < 32; j++)
      part[j] = ^(crc & CRC32_TWO_WORD_MASKS[j] & (32'hFFFF << 16 * half));
    return part;
  endfunction

  // bit 48 of a mask holds the contribution of the initial value
  function automatic logic [15:0] crc16_header(input logic [47:0] header);
    logic [15:0] check;
    for (int j = 0; j < 16; j++)
      check[j] = ^(header & CRC16_HEADER_MASKS[j][47:0]) ^ CRC16_HEADER_MASKS[j][48];
    return check;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] check;
    for (int j = 0; j < 16; j++)
      check[j] = ^({data, crc} & CRC16_WORD_MASKS[j]);
    return check;
  endfunction

endpackage
