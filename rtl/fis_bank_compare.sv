// Flow-cache compare and way select

module fis_bank_compare
  import fis_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Read stage
  input  logic                               read_valid,
  input  request_t                           read_request,
  input  logic [15:0]                        read_window,
  input  logic [WAYS-1:0][EXPORT_BITS-1:0]   memory_record,

  // Write register
  input  logic [WAYS-1:0]                    write_enable,
  input  logic [SET_BITS-1:0]                write_set,
  input  logic [EXPORT_BITS-1:0]             write_record,

  // Decision register
  output logic                               decide_valid,
  output request_t                           decide_request,
  output logic [15:0]                        decide_window,
  output logic                               decide_legal,
  output logic                               decide_hit,
  output logic [1:0]                         decide_way,
  output logic                               decide_writes,
  output logic                               decide_forward,
  output logic [EXPORT_BITS-1:0]             decide_record
);

  typedef struct packed {
    counters_t           counters;
    state_t              state;
    logic [KEY_BITS-1:0] key;
  } record_t;

  record_t                  last_record;
  logic [WAYS-1:0]          last_enable;
  logic [SET_BITS-1:0]      last_set;

  record_t                  write_view;
  logic                     decide_match;
  logic                     write_match;
  logic                     last_match;
  logic                     decide_key_equal;
  logic                     write_key_equal;
  logic                     last_key_equal;

  logic [WAYS-1:0]          from_decide;
  logic [WAYS-1:0]          from_write;
  logic [WAYS-1:0]          from_last;
  record_t [WAYS-1:0]       current;
  logic [WAYS-1:0]          key_equal;
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0]          way_hit;
  logic [WAYS-1:0][15:0]    age;
  logic [WAYS-1:0]          victim;
  logic [WAYS-1:0]          chosen;

  logic                     syn;
  logic                     fin;
  logic                     rst;
  logic                     legal;
  logic                     hit;
  logic [1:0]               way;
  record_t                  record;

  // Keep the last written record
  // The SRAM returns the old word when it is read at the edge of a write to
  // the same address, so the write of the third header before is taken from
  // this copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_enable <= '0;
    end else begin
      last_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_set    <= write_set;
    last_record <= record_t'(write_record);
  end

  // Match the sets and keys of the three headers before
  assign write_view       = record_t'(write_record);
  assign decide_match     = decide_valid && decide_writes && (decide_request.set == read_request.set);
  assign write_match      = write_set == read_request.set;
  assign last_match       = last_set == read_request.set;
  assign decide_key_equal = decide_request.key == read_request.key;
  assign write_key_equal  = write_view.key == read_request.key;
  assign last_key_equal   = last_record.key == read_request.key;

  // Take the newest copy of every way
  // The header just before is still in its update stage, so only its key,
  // valid bit and time are known here. The update stage forwards the rest.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    record_t memory_view;
    logic    memory_key_equal;

    assign memory_view      = record_t'(memory_record[w]);
    assign memory_key_equal = memory_view.key == read_request.key;
    assign from_decide[w]   = decide_match && (decide_way == 2'(w));
    assign from_write[w]    = write_match && write_enable[w];
    assign from_last[w]     = last_match && last_enable[w];

    always_comb begin
      if (from_write[w]) begin
        current[w] = write_view;
      end else if (from_last[w]) begin
        current[w] = last_record;
      end else begin
        current[w] = memory_view;
      end
      if (from_decide[w]) begin
        current[w].key             = decide_request.key;
        current[w].state.valid     = 1'b1;
        current[w].state.last_seen = decide_request.time_now;
      end
    end

    // Take the key compare from registers where an earlier header owns the way
    always_comb begin
      if (from_decide[w]) begin
        key_equal[w] = decide_key_equal;
      end else if (from_write[w]) begin
        key_equal[w] = write_key_equal;
      end else if (from_last[w]) begin
        key_equal[w] = last_key_equal;
      end else begin
        key_equal[w] = memory_key_equal;
      end
    end

    assign way_valid[w] = current[w].state.valid;
    assign way_hit[w]   = way_valid[w] && key_equal[w];
    assign age[w]       = read_request.time_now - current[w].state.last_seen;
  end

  // Pick the victim
  // Every pair of ways is compared at once. A later way beats an earlier one
  // when the earlier one is valid and the later one is invalid or older.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = 1'b1;
      for (int other = 0; other < WAYS; other++) begin
        if (other < w) begin
          victim[w] &= way_valid[other] && (!way_valid[w] || (age[w] > age[other]));
        end else if (other > w) begin
          victim[w] &= !(way_valid[w] && (!way_valid[other] || (age[other] > age[w])));
        end
      end
    end
  end

  // Choose the hit way, else the victim
  assign hit    = |way_hit;
  assign chosen = hit ? way_hit : victim;

  always_comb begin
    way    = 2'd0;
    record = '0;
    for (int w = 0; w < WAYS; w++) begin
      way    |= 2'(w) & {2{chosen[w]}};
      record |= current[w] & {EXPORT_BITS{chosen[w]}};
    end
  end

  // Check the flags
  assign syn   = read_request.flags[FLAG_SYN];
  assign fin   = read_request.flags[FLAG_FIN];
  assign rst   = read_request.flags[FLAG_RST];
  assign legal = !(syn && (fin || rst))
              && (read_request.flags[5:0] != 6'd0)
              && !(fin && read_request.flags[FLAG_PSH] && read_request.flags[FLAG_URG]);

  // Register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_request <= read_request;
    decide_window  <= read_window;
    decide_legal   <= legal;
    decide_hit     <= hit;
    decide_way     <= way;
    decide_writes  <= legal && (hit || syn);
    decide_forward <= |(from_decide & chosen);
    decide_record  <= record;
  end

endmodule
