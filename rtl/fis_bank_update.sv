// Flow-cache record update

module fis_bank_update
  import fis_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Table clear
  input  logic                        clear_enable,
  input  logic [SET_BITS-1:0]         clear_set,

  // Decision register
  input  logic                        decide_valid,
  input  request_t                    decide_request,
  input  logic [15:0]                 decide_window,
  input  logic                        decide_legal,
  input  logic                        decide_hit,
  input  logic [1:0]                  decide_way,
  input  logic                        decide_writes,
  input  logic                        decide_forward,
  input  logic [EXPORT_BITS-1:0]      decide_record,

  // Write register
  output logic [WAYS-1:0]             write_enable,
  output logic [SET_BITS-1:0]         write_set,
  output logic [EXPORT_BITS-1:0]      write_record,

  // Result register
  output logic                        result_valid,
  output result_t                     result,
  output logic                        result_export,
  output logic [EXPORT_BITS-1:0]      result_record
);

  typedef struct packed {
    counters_t           counters;
    state_t              state;
    logic [KEY_BITS-1:0] key;
  } record_t;

  logic [WAYS-1:0]  way_select;
  record_t          record;

  logic             syn;
  logic             fin;
  logic             rst;
  logic             reverse;
  logic [1:0]       state_this;
  logic [1:0]       state_other;
  logic [31:0]      expect_this;
  logic [15:0]      window_this;
  logic [31:0]      packets_this;
  logic [31:0]      bytes_this;
  logic [31:0]      offset;
  logic [31:0]      shifted;
  logic             fresh;
  logic             in_window;
  logic             advance;
  logic [31:0]      next_expect;
  logic [1:0]       next_this;
  logic [1:0]       next_other;
  logic [31:0]      next_packets;
  logic [31:0]      next_bytes;
  logic             overflow;

  record_t          passed;
  record_t          stale;
  record_t          installed;
  record_t          stored;
  record_t          exported;
  miss_t            miss;

  logic [2:0]       code;
  logic [1:0]       way;
  logic [1:0]       state_fwd;
  logic [1:0]       state_rev;
  logic             export_passed;
  logic             export_evicted;
  logic             export_missed;

  // Forward the record written by the header just before
  // The compare stage already knows whether that header wrote this set and
  // way, so the select comes straight from a register.
  assign record = decide_forward ? record_t'(write_record) : record_t'(decide_record);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_select[w] = decide_way == 2'(w);
  end

  // Pick the header's direction
  assign syn          = decide_request.flags[FLAG_SYN];
  assign fin          = decide_request.flags[FLAG_FIN];
  assign rst          = decide_request.flags[FLAG_RST];
  assign reverse      = decide_request.dir;
  assign state_this   = reverse ? record.state.state_rev  : record.state.state_fwd;
  assign state_other  = reverse ? record.state.state_fwd  : record.state.state_rev;
  assign expect_this  = reverse ? record.state.expect_rev : record.state.expect_fwd;
  assign window_this  = reverse ? record.state.window_rev : record.state.window_fwd;
  assign packets_this = reverse ? record.counters.packets_rev : record.counters.packets_fwd;
  assign bytes_this   = reverse ? record.counters.bytes_rev   : record.counters.bytes_fwd;

  // Check the sequence window
  // The offset lies in [-W, W] exactly when offset + W, taken modulo 2^32,
  // is at most 2W, which needs one adder and one unsigned compare.
  assign offset    = decide_request.seq - expect_this;
  assign shifted   = offset + 32'(window_this);
  assign fresh     = state_this == TCP_NONE;
  assign in_window = fresh || (shifted <= {15'd0, window_this, 1'b0});
  assign advance   = fresh || !offset[31];

  // Advance the TCP state
  assign next_expect = decide_request.seq + 32'(decide_request.length) + 32'(syn) + 32'(fin);

  always_comb begin
    next_other = state_other;
    if (rst) begin
      next_this  = TCP_CLOSED;
      next_other = TCP_CLOSED;
    end else if (fin) begin
      next_this = TCP_CLOSED;
    end else if (syn) begin
      next_this = fresh ? TCP_SYN : state_this;
    end else if (state_this == TCP_CLOSED) begin
      next_this = TCP_CLOSED;
    end else begin
      next_this = TCP_DATA;
    end
  end

  // Count the packet
  assign next_packets = packets_this + 32'd1;
  assign next_bytes   = bytes_this + 32'(decide_request.length);

  // Build the record of a packet in the window
  always_comb begin
    passed                  = record;
    passed.state.cause      = 3'd0;
    passed.state.last_seen  = decide_request.time_now;
    passed.state.flags_seen = record.state.flags_seen | decide_request.flags;
    if (reverse) begin
      passed.state.state_rev      = next_this;
      passed.state.state_fwd      = next_other;
      passed.counters.packets_rev = next_packets;
      passed.counters.bytes_rev   = next_bytes;
      if (advance) begin
        passed.state.expect_rev = next_expect;
      end
    end else begin
      passed.state.state_fwd      = next_this;
      passed.state.state_rev      = next_other;
      passed.counters.packets_fwd = next_packets;
      passed.counters.bytes_fwd   = next_bytes;
      if (advance) begin
        passed.state.expect_fwd = next_expect;
      end
    end
  end

  assign overflow = passed.counters.bytes_rev[31]
                 || passed.counters.packets_rev[31]
                 || passed.counters.bytes_fwd[31]
                 || passed.counters.packets_fwd[31];

  // Build the record of a packet outside the window
  always_comb begin
    stale                 = record;
    stale.state.cause     = 3'd0;
    stale.state.last_seen = decide_request.time_now;
  end

  // Build the record of a new flow
  always_comb begin
    installed                  = '0;
    installed.key              = decide_request.key;
    installed.state.valid      = 1'b1;
    installed.state.window_fwd = decide_window;
    installed.state.window_rev = decide_window;
    installed.state.last_seen  = decide_request.time_now;
    installed.state.flags_seen = decide_request.flags;
    if (reverse) begin
      installed.state.state_rev      = TCP_SYN;
      installed.state.expect_rev     = next_expect;
      installed.counters.packets_rev = 32'd1;
      installed.counters.bytes_rev   = 32'(decide_request.length);
    end else begin
      installed.state.state_fwd      = TCP_SYN;
      installed.state.expect_fwd     = next_expect;
      installed.counters.packets_fwd = 32'd1;
      installed.counters.bytes_fwd   = 32'(decide_request.length);
    end
  end

  // Select the record to store
  always_comb begin
    if (!decide_hit) begin
      stored = installed;
    end else if (!in_window) begin
      stored = stale;
    end else begin
      stored = passed;
      if (overflow) begin
        stored.counters = '0;
      end
    end
  end

  // Build the miss record
  always_comb begin
    miss          = '0;
    miss.cause    = CAUSE_MISS;
    miss.time_now = decide_request.time_now;
    miss.dir      = decide_request.dir;
    miss.flags    = decide_request.flags;
    miss.length   = decide_request.length;
    miss.ack      = decide_request.ack;
    miss.seq      = decide_request.seq;
  end

  // Select the export record
  assign export_passed  = decide_legal && decide_hit && in_window && overflow;
  assign export_evicted = decide_legal && !decide_hit && syn && record.state.valid;
  assign export_missed  = decide_legal && !decide_hit && !syn;

  always_comb begin
    exported = '0;
    if (export_passed) begin
      exported             = passed;
      exported.state.cause = CAUSE_OVERFLOW;
    end
    if (export_evicted) begin
      exported             = record;
      exported.state.cause = CAUSE_EVICT;
    end
    if (export_missed) begin
      exported.key   = decide_request.key;
      exported.state = state_t'(miss);
    end
  end

  // Give the verdict
  always_comb begin
    code      = VERDICT_MISS;
    way       = 2'd0;
    state_fwd = TCP_NONE;
    state_rev = TCP_NONE;
    if (decide_hit) begin
      way       = decide_way;
      state_fwd = record.state.state_fwd;
      state_rev = record.state.state_rev;
    end
    if (!decide_legal) begin
      code = VERDICT_BAD_FLAGS;
    end else if (decide_hit && in_window) begin
      code      = VERDICT_PASS;
      state_fwd = passed.state.state_fwd;
      state_rev = passed.state.state_rev;
    end else if (decide_hit) begin
      code = VERDICT_WINDOW;
    end else if (syn) begin
      code      = VERDICT_NEW;
      way       = decide_way;
      state_fwd = installed.state.state_fwd;
      state_rev = installed.state.state_rev;
    end
  end

  // Register the write
  // The clear writes zero to one set of every way per cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (clear_enable) begin
      write_enable <= '1;
    end else begin
      write_enable <= way_select & {WAYS{decide_valid && decide_writes}};
    end
  end

  always_ff @(posedge clk) begin
    if (clear_enable) begin
      write_set    <= clear_set;
      write_record <= '0;
    end else begin
      write_set    <= decide_request.set;
      write_record <= stored;
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    result.code      <= code;
    result.way       <= way;
    result.state_fwd <= state_fwd;
    result.state_rev <= state_rev;
    result_export    <= export_passed || export_evicted || export_missed;
    result_record    <= exported;
  end

endmodule
