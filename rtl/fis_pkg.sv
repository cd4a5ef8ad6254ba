// Flow-inspection slice package

package fis_pkg;

  // Sizes
  // The top instantiates the banks without overrides, so the ways per bank
  // are set here: 2 as shipped, 1 to 3 allowed.
  localparam int BANK_WAYS   = 2;
  localparam int KEY_BITS    = 128;
  localparam int SET_BITS    = 7;
  localparam int SETS        = 128;
  localparam int REQ_BITS    = 240;
  localparam int EXPORT_BITS = 384;
  localparam int RSP_BITS    = 9;
  localparam int GROUP_BITS  = 7;

  // TCP flag positions
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;

  // Per-direction TCP state
  localparam logic [1:0] TCP_NONE   = 2'd0;
  localparam logic [1:0] TCP_SYN    = 2'd1;
  localparam logic [1:0] TCP_DATA   = 2'd2;
  localparam logic [1:0] TCP_CLOSED = 2'd3;

  // Verdict codes
  localparam logic [2:0] VERDICT_PASS      = 3'd0;
  localparam logic [2:0] VERDICT_NEW       = 3'd1;
  localparam logic [2:0] VERDICT_MISS      = 3'd2;
  localparam logic [2:0] VERDICT_WINDOW    = 3'd3;
  localparam logic [2:0] VERDICT_BAD_FLAGS = 3'd4;

  // Export causes
  localparam logic [2:0] CAUSE_MISS     = 3'd1;
  localparam logic [2:0] CAUSE_EVICT    = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd3;

  // Header word on hdr_data
  typedef struct packed {
    logic [6:0]   reserved;
    logic [15:0]  tag;
    logic [15:0]  time_now;
    logic         dir;
    logic [7:0]   flags;
    logic [15:0]  length;
    logic [31:0]  ack;
    logic [31:0]  seq;
    logic [127:0] key;
  } header_t;

  // Request word from the top to a bank
  typedef struct packed {
    logic [15:0]  time_now;
    logic         dir;
    logic [7:0]   flags;
    logic [15:0]  length;
    logic [31:0]  ack;
    logic [31:0]  seq;
    logic [6:0]   set;
    logic [127:0] key;
  } request_t;

  // State word of a flow record
  typedef struct packed {
    logic [2:0]  cause;
    logic [7:0]  flags_seen;
    logic [15:0] last_seen;
    logic [15:0] window_rev;
    logic [15:0] window_fwd;
    logic [31:0] expect_rev;
    logic [31:0] expect_fwd;
    logic [1:0]  state_rev;
    logic [1:0]  state_fwd;
    logic        valid;
  } state_t;

  // Counter word of a flow record
  typedef struct packed {
    logic [31:0] bytes_rev;
    logic [31:0] packets_rev;
    logic [31:0] bytes_fwd;
    logic [31:0] packets_fwd;
  } counters_t;

  // Miss word of an export record
  typedef struct packed {
    logic [2:0]  cause;
    logic [19:0] zero;
    logic [15:0] time_now;
    logic        dir;
    logic [7:0]  flags;
    logic [15:0] length;
    logic [31:0] ack;
    logic [31:0] seq;
  } miss_t;

  // Result word from a bank
  typedef struct packed {
    logic [1:0] state_rev;
    logic [1:0] state_fwd;
    logic [1:0] way;
    logic [2:0] code;
  } result_t;

  // Verdict word on vrd_data
  typedef struct packed {
    logic [20:0] zero;
    logic [6:0]  group;
    logic [1:0]  state_rev;
    logic [1:0]  state_fwd;
    logic [6:0]  set;
    logic [1:0]  way;
    logic [1:0]  bank;
    logic        exported;
    logic        alarm;
    logic [2:0]  code;
    logic [15:0] tag;
  } verdict_t;

endpackage
