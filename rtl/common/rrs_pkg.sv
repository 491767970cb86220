package rrs_pkg;

  // sizes
  localparam int PORTS          = 8;
  localparam int PORTS_PER_ENGINE = 4;
  localparam int SLOTS          = 64;            // reorder slots per port
  localparam int CHUNK_WORDS    = 40;            // 320 bytes
  /* verilator lint_off UNUSEDPARAM */
  localparam int SLICE_WORDS    = SLOTS * CHUNK_WORDS;   // unit testbenches
  /* verilator lint_on UNUSEDPARAM */
  localparam int PAYLOAD_MIN    = 256;
  localparam int PAYLOAD_MAX    = 1482;

  // block transport
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [3:0]  VERSION   = 4'd1;
  localparam logic [3:0]  TYPE_READ   = 4'd1;
  localparam logic [3:0]  TYPE_DATA   = 4'd2;
  localparam logic [3:0]  TYPE_STATUS = 4'd3;

  typedef enum logic [1:0] {
    PI_INSERT = 2'd0,
    PI_STRIP  = 2'd1,
    PI_PASS   = 2'd2
  } pi_mode_e;

  typedef enum logic [7:0] {
    ST_GOOD          = 8'h00,
    ST_GUARD         = 8'h01,
    ST_REF_TAG       = 8'h02,
    ST_APP_TAG       = 8'h03,
    ST_ECC           = 8'h04,
    ST_RETRIES       = 8'h05,
    ST_PATH_DOWN     = 8'h06,
    ST_TABLE_FULL    = 8'h07,
    ST_MALFORMED     = 8'h08,
    ST_ABORTED       = 8'h09
  } status_e;

  // host link
  typedef enum logic [3:0] {
    FC_IDLE    = 4'h0,
    FC_HEADER  = 4'h3,
    FC_PAYLOAD = 4'h5,
    FC_TRAILER = 4'h6,
    FC_CONTROL = 4'h9
  } frame_code_e;

  localparam logic [15:0] CTRL_TRAIN_REQ = 16'h0001;
  localparam logic [15:0] CTRL_LINK_UP   = 16'h0002;

  // command descriptor, parser to request engine
  typedef struct packed {
    logic [47:0] initiator_mac;
    logic [15:0] cid;
    pi_mode_e    pi_mode;
    logic        block_4k;
    logic [47:0] lba;
    logic [15:0] block_count;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [4:0]  volume;
  } cmd_desc_t;

  // A descriptor crosses from the parser and sits in the engine's queue as
  // five 36-bit words. Word 0 holds the LBA and word 1 the rest of what the
  // chunker and the read request need.
  localparam int DESC_WORDS = 5;

  function automatic logic [36*DESC_WORDS-1:0] pack_desc(input cmd_desc_t d);
    return {12'd0, d.initiator_mac, d.cid, d.app_tag, d.app_mask, d.volume,
            d.block_4k, d.pi_mode, d.block_count, d.lba};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic cmd_desc_t unpack_desc(input logic [36*DESC_WORDS-1:0] w);
    cmd_desc_t d;
    d.lba           = w[47:0];
    d.block_count   = w[63:48];
    d.pi_mode       = pi_mode_e'(w[65:64]);
    d.block_4k      = w[66];
    d.volume        = w[71:67];
    d.app_mask      = w[87:72];
    d.app_tag       = w[103:88];
    d.cid           = w[119:104];
    d.initiator_mac = w[167:120];
    return d;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // rejected command, parser to framer
  typedef struct packed {
    logic [47:0] initiator_mac;
    logic [15:0] cid;
    status_e     status;
  } reject_t;

  // host read, request engine to link
  typedef struct packed {
    logic [8:0]  tag;          // {port, slot}
    logic [2:0]  gen;
    logic [1:0]  epoch;
    logic        pi_present;
    logic        block_4k;
    logic [5:0]  words;        // 1..40
    logic [4:0]  volume;
    logic [47:0] lba;
    logic [31:0] offset;       // byte offset of the chunk in the command's host stream
  } issue_t;

  // link receiver to request engine
  typedef enum logic [1:0] {
    EV_PIECE     = 2'd0,       // payload written, crc_ok gives the trailer check
    EV_STALE     = 2'd1,       // dropped, gen, epoch or range mismatch
    EV_HEADER    = 2'd2        // dropped, header check failed, tag unreliable
  } event_kind_e;

  typedef struct packed {
    event_kind_e kind;
    logic [8:0]  tag;
    logic [2:0]  gen;
    logic [1:0]  epoch;
    logic [5:0]  offset;
    logic [5:0]  count;
    logic        crc_ok;
  } piece_event_t;

  // head chunk of a port, request engine to pi engine
  typedef struct packed {
    logic [5:0]  slot;
    logic [5:0]  words;
    logic        first;
    logic        last;
    logic        void_chunk;   // no data, consume without reading
    status_e     status;       // for a void chunk, the status that ends the command (GOOD after an abort)
  } chunk_head_t;

  // per-port statistics pulses, one cycle each, core_clk
  typedef struct packed {
    logic rx_frame;
    logic rx_fcs_error;
    logic rx_dropped;
    logic cmd_accepted;
    logic cmd_rejected;
    logic data_frame;
    logic status_frame;
    logic guard_error;
    logic ref_tag_error;
    logic app_tag_error;
    logic ecc_corrected;
    logic ecc_uncorrectable;
    logic retry;
    logic stale_piece;
    logic link_crc_error;
    logic tag_timeout;
    logic tx_frame;
    logic tx_dropped;
  } port_stats_t;

  typedef struct packed {
    logic link_retrain;
    logic framing_error;
    logic header_error;
    logic link_lost;
  } link_stats_t;

  // error log entry, framer to register unit
  typedef struct packed {
    logic [2:0]  port;
    status_e     status;
    logic [15:0] cid;
    logic [31:0] good_bytes;
    logic [31:0] detail;
  } errlog_t;

  // tag error report, engine to register unit
  typedef struct packed {
    logic        valid;
    logic [2:0]  port;
    logic [1:0]  kind;
    logic [15:0] cid;
    logic [4:0]  volume;
    logic [15:0] block;
    logic [31:0] expected;
    logic [31:0] received;
  } tag_report_t;

  // register unit configuration, core_clk
  typedef struct packed {
    logic        enable;
    logic        link_enable;
    logic [10:0] payload_size;
    logic [15:0] tag_timeout_us;
    logic [7:0]  port_enable;
  } config_t;

endpackage
