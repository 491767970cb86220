package pi_pkg;

  // engine output entry, one 72-bit word of the engine's output FIFO
  typedef enum logic [1:0] {
    ENTRY_DATA  = 2'd0,        // data word, info[0] marks a passed block end after it
    ENTRY_MARK  = 2'd1,        // passed block end without a word (verify and strip)
    ENTRY_START = 2'd2,        // info[0] 0: {initiator_mac, cid}, 1: output bytes
    ENTRY_END   = 2'd3         // info: status code, data {good bytes, detail}
  } entry_kind_e;

  typedef struct packed {
    logic [1:0]  port;
    entry_kind_e kind;
    logic [3:0]  info;
    logic [63:0] data;
  } pi_entry_t;

  // packetizer to response framer
  typedef enum logic [1:0] {
    OP_WRITE = 2'd0,           // append data to the ring, last = the frame ends here
    OP_PASS  = 2'd1,           // every completed frame may be committed
    OP_START = 2'd2,           // data {initiator_mac, cid}
    OP_END   = 2'd3            // status, data {good bytes, detail}
  } op_kind_e;

  typedef struct packed {
    op_kind_e    kind;
    logic        last;
    logic [3:0]  status;
    logic [63:0] data;
  } frame_op_t;

  // frame bytes 8i..8i+7 to ring word i, byte 0 in the low bits
  function automatic logic [63:0] pack_bytes(input logic [7:0] b0, input logic [7:0] b1,
                                             input logic [7:0] b2, input logic [7:0] b3,
                                             input logic [7:0] b4, input logic [7:0] b5,
                                             input logic [7:0] b6, input logic [7:0] b7);
    return {b7, b6, b5, b4, b3, b2, b1, b0};
  endfunction

endpackage
