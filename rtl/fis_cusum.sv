// CUSUM detector

module fis_cusum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hdr_ready,
  input  logic         count_valid,
  input  logic         count_up,
  input  logic         count_down,
  input  logic [6:0]   count_group,
  input  logic [15:0]  count_interval,
  input  logic [15:0]  drift,
  input  logic [23:0]  threshold,
  input  logic [12:0]  interval_length,
  input  logic         alarm_clear,
  output logic [15:0]  interval,
  output logic [127:0] alarm_map,
  output logic         clear_done
);

  // Table word {y, net, tag}
  typedef struct packed {
    logic [23:0] y;
    logic [23:0] net;
    logic [15:0] tag;
  } word_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] group;
    word_t      word;
  } written_t;

  localparam int HISTORY = 3;
  localparam int GROUPS = 128;
  localparam logic [23:0] NET_MAX = 24'h7FFFFF;
  localparam logic [23:0] NET_MIN = 24'h800001;
  localparam logic [22:0] SWEEP_END = 23'd160;

  // y + net - product
  function automatic logic [34:0] close_sum(input logic [23:0] y, input logic [23:0] net, input logic [32:0] product);
    return {11'd0, y} + {{11{net[23]}}, net} - {2'd0, product};
  endfunction

  // Gap bits 16 to 24 times drift, held at 512 once the product reaches it. At that
  // point gap * drift is at least 2^25, more than y + net can reach.
  function automatic logic [9:0] high_product(input logic [8:0] gap_high, input logic [15:0] rate);
    logic [17:0] low_part;
    low_part = gap_high * rate[8:0];
    if (((gap_high != 9'd0) && (rate[15:9] != 7'd0)) || (low_part[17:9] != 9'd0)) begin
      return 10'd512;
    end
    return {1'b0, low_part[8:0]};
  endfunction

  // Gap times drift from its three partial products
  function automatic logic [32:0] gap_product(input logic [23:0] low, input logic [23:0] high, input logic [9:0] top);
    return {9'd0, low} + {1'd0, high, 8'd0} + {7'd0, top, 16'd0};
  endfunction

  // Sum clamped to 0 .. 2^24 - 1
  function automatic logic [23:0] clamp_statistic(input logic [34:0] sum);
    if (sum[34]) begin
      return 24'd0;
    end else if (sum[33:24] != 10'd0) begin
      return 24'hFFFFFF;
    end
    return sum[23:0];
  endfunction

  // Interval timer
  logic [22:0] phase_q;
  logic [24:0] interval_q;
  logic        running_q;
  logic        closed_q;
  logic        counting;
  logic [12:0] length_minus_one;
  logic        interval_last;

  assign counting = running_q | hdr_ready;
  assign length_minus_one = (interval_length == 13'd0) ? 13'd0 : interval_length - 13'd1;
  assign interval_last = (phase_q[22:10] > length_minus_one) | ((phase_q[22:10] == length_minus_one) & (&phase_q[9:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 23'd0;
      interval_q <= 25'd0;
      running_q <= 1'b0;
      closed_q <= 1'b0;
    end else begin
      running_q <= counting;
      if (counting) begin
        if (interval_last) begin
          phase_q <= 23'd0;
          interval_q <= interval_q + 25'd1;
          closed_q <= 1'b1;
        end else begin
          phase_q <= phase_q + 23'd1;
        end
      end
    end
  end

  assign interval = interval_q[15:0];

  // Table clear after reset
  logic [6:0] clear_q;
  logic       clearing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 7'd0;
      clearing_q <= 1'b1;
    end else if (clearing_q) begin
      clear_q <= clear_q + 7'd1;
      clearing_q <= (clear_q != 7'd127);
    end
  end

  assign clear_done = ~clearing_q;

  // High tag bits
  // The table holds bits 0 to 15 of each group's tag and these flops bits 16 to 24,
  // so that the sweep can move an idle group's tag on without a cycle of the tables'
  // write port.
  logic [8:0] tag_high_q [GROUPS];
  logic       high_write;
  logic [6:0] high_group;
  logic [8:0] high_data;
  logic       advance_write;
  logic [6:0] advance_group;
  logic [8:0] advance_data;

  // Bits 16 to 24 of the interval of a header whose low bits are given; a header is
  // at most one interval older than the counter
  function automatic logic [8:0] header_high(input logic [15:0] header_interval, input logic [24:0] counter);
    return counter[24:16] - {8'd0, header_interval[15] & ~counter[15]};
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (high_write && high_group == 7'(g)) begin
        tag_high_q[g] <= high_data;
      end else if (advance_write && advance_group == 7'(g)) begin
        tag_high_q[g] <= advance_data;
      end
    end
  end

  // Header path, stage 1: table read returns
  // The drift is taken at the edge at which the banks take the window, so that a header
  // never mixes old and new settings.
  logic        stage1_valid_q;
  logic [6:0]  stage1_group_q;
  logic        stage1_up_q;
  logic        stage1_down_q;
  logic [15:0] stage1_interval_q;
  logic [15:0] stage1_drift_q;
  logic [8:0]  stage1_tag_high_q;
  word_t       count_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group_q <= count_group;
    stage1_up_q <= count_up;
    stage1_down_q <= count_down;
    stage1_interval_q <= count_interval;
    stage1_drift_q <= drift;
    stage1_tag_high_q <= tag_high_q[count_group];
  end

  // Header path, stage 2: gap to the stored interval
  logic        stage2_valid_q;
  logic [6:0]  stage2_group_q;
  logic        stage2_up_q;
  logic        stage2_down_q;
  logic [15:0] stage2_interval_q;
  logic [23:0] stage2_y_q;
  logic [23:0] stage2_net_q;
  logic [15:0] stage2_drift_q;
  logic [24:0] stage2_gap_q;
  logic        stage2_same_q;
  logic [8:0]  high_difference;
  logic [16:0] low_difference;

  // Select the high half of the gap by the low half's borrow
  assign high_difference = header_high(stage1_interval_q, interval_q) - stage1_tag_high_q;
  assign low_difference = {1'b0, stage1_interval_q} - {1'b0, count_read.tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_group_q <= stage1_group_q;
    stage2_up_q <= stage1_up_q;
    stage2_down_q <= stage1_down_q;
    stage2_interval_q <= stage1_interval_q;
    stage2_drift_q <= stage1_drift_q;
    stage2_y_q <= count_read.y;
    stage2_net_q <= count_read.net;
    stage2_gap_q <= {low_difference[16] ? high_difference - 9'd1 : high_difference, low_difference[15:0]};
    stage2_same_q <= (count_read.tag == stage1_interval_q) & (high_difference == 9'd0);
  end

  // Header path, stage 3: gap times drift in three parts
  logic        stage3_valid_q;
  logic [6:0]  stage3_group_q;
  logic        stage3_up_q;
  logic        stage3_down_q;
  logic [15:0] stage3_interval_q;
  logic [23:0] stage3_y_q;
  logic [23:0] stage3_net_q;
  logic        stage3_same_q;
  logic [15:0] stage3_drift_q;
  logic [23:0] stage3_low_q;
  logic [23:0] stage3_high_q;
  logic [9:0]  stage3_top_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_group_q <= stage2_group_q;
    stage3_up_q <= stage2_up_q;
    stage3_down_q <= stage2_down_q;
    stage3_interval_q <= stage2_interval_q;
    stage3_y_q <= stage2_y_q;
    stage3_net_q <= stage2_net_q;
    stage3_same_q <= stage2_same_q;
    stage3_drift_q <= stage2_drift_q;
    stage3_low_q <= stage2_gap_q[15:0] * stage2_drift_q[7:0];
    stage3_high_q <= stage2_gap_q[15:0] * stage2_drift_q[15:8];
    stage3_top_q <= high_product(stage2_gap_q[24:16], stage2_drift_q);
  end

  // Header path, stage 4: update against the newest copy of the word
  written_t                 result_q;
  written_t [HISTORY-1:0]   history_q;
  logic                     forward_hit;
  word_t                    forward_word;
  logic [23:0]              base_y;
  logic [23:0]              base_net;
  logic                     same_interval;
  logic [32:0]              product;
  logic [23:0]              delta;
  logic [23:0]              net_sum;
  word_t                    result_word;

  // Take the youngest older write to the same group
  always_comb begin
    forward_hit = 1'b0;
    forward_word = result_q.word;
    for (int i = HISTORY - 1; i >= 0; i--) begin
      if (history_q[i].valid && history_q[i].group == stage3_group_q) begin
        forward_hit = 1'b1;
        forward_word = history_q[i].word;
      end
    end
    if (result_q.valid && result_q.group == stage3_group_q) begin
      forward_hit = 1'b1;
      forward_word = result_q.word;
    end
  end

  // A forwarded word is at most one interval old, so its close needs one drift only
  assign base_y = forward_hit ? forward_word.y : stage3_y_q;
  assign base_net = forward_hit ? forward_word.net : stage3_net_q;
  assign same_interval = forward_hit ? (forward_word.tag == stage3_interval_q) : stage3_same_q;
  assign product = forward_hit ? {17'd0, stage3_drift_q} : gap_product(stage3_low_q, stage3_high_q, stage3_top_q);

  always_comb begin
    delta = 24'd0;
    if (stage3_up_q && !stage3_down_q) begin
      delta = 24'd1;
    end else if (stage3_down_q && !stage3_up_q) begin
      delta = 24'hFFFFFF;
    end
  end

  // Add the delta to the net count, saturating
  always_comb begin
    net_sum = base_net + delta;
    if (stage3_up_q && !stage3_down_q && base_net == NET_MAX) begin
      net_sum = NET_MAX;
    end else if (stage3_down_q && !stage3_up_q && base_net == NET_MIN) begin
      net_sum = NET_MIN;
    end
  end

  assign result_word.tag = stage3_interval_q;
  assign result_word.net = same_interval ? net_sum : delta;
  assign result_word.y = same_interval ? base_y : clamp_statistic(close_sum(base_y, base_net, product));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q.valid <= 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        history_q[i].valid <= 1'b0;
      end
    end else begin
      result_q.valid <= stage3_valid_q;
      history_q[0].valid <= result_q.valid;
      for (int i = 1; i < HISTORY; i++) begin
        history_q[i].valid <= history_q[i-1].valid;
      end
    end
  end

  // Keep the last three written words for forwarding
  always_ff @(posedge clk) begin
    result_q.group <= stage3_group_q;
    result_q.word <= result_word;
    history_q[0].group <= result_q.group;
    history_q[0].word <= result_q.word;
    for (int i = 1; i < HISTORY; i++) begin
      history_q[i].group <= history_q[i-1].group;
      history_q[i].word <= history_q[i-1].word;
    end
  end

  // Count table and the copy that the sweep reads
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        sweep_read;
  logic [6:0]  sweep_group;
  word_t       copy_read;
  logic        header_write;

  assign header_write = result_q.valid;
  assign write_enable = clearing_q | header_write;
  assign write_address = clearing_q ? clear_q : result_q.group;
  assign write_data = clearing_q ? 64'd0 : result_q.word;

  // Write the high tag bits with the word
  assign high_write = write_enable;
  assign high_group = write_address;
  assign high_data = clearing_q ? 9'd0 : header_high(result_q.word.tag, interval_q);

  fis_sram_128x64 u_count (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_enable   (count_valid),
    .read_address  (count_group),
    .read_data     (count_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  fis_sram_128x64 u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_enable   (sweep_read),
    .read_address  (sweep_group),
    .read_data     (copy_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Sweep stage 0: read group g at phase 16 + g after an interval ends
  assign sweep_read = closed_q & (phase_q[22:8] == 15'd0) & (phase_q[7:0] >= 8'd16) & (phase_q[7:0] < 8'd144);
  assign sweep_group = phase_q[6:0] - 7'd16;

  // The sweep moves the tag of a group idle for 2^25 - 2^16 intervals on by 2^16, so
  // that gaps stay below 2^25. Both gaps are then more than y + net can reach, so the
  // statistic is the same. A header's write to the group after the copy read drops the
  // move, because the tag read is then out of date.

  // Sweep stage 1: copy read returns
  logic        sweep1_valid_q;
  logic [6:0]  sweep1_group_q;
  logic        sweep1_cancel_q;
  logic [8:0]  sweep1_tag_high_q;

  // Sweep stage 2: gap to the current interval
  logic        sweep2_valid_q;
  logic [6:0]  sweep2_group_q;
  logic        sweep2_cancel_q;
  logic [8:0]  sweep2_tag_high_q;
  logic [23:0] sweep2_y_q;
  logic [23:0] sweep2_net_q;
  logic [24:0] sweep2_gap_q;
  logic        sweep2_same_q;

  // Sweep stage 3: gap times drift
  logic        sweep3_valid_q;
  logic [6:0]  sweep3_group_q;
  logic        sweep3_cancel_q;
  logic [8:0]  sweep3_tag_high_q;
  logic        sweep3_advance_q;
  logic [23:0] sweep3_y_q;
  logic [23:0] sweep3_net_q;
  logic        sweep3_same_q;
  logic [23:0] sweep3_low_q;
  logic [23:0] sweep3_high_q;
  logic [9:0]  sweep3_top_q;

  // Sweep stage 4: statistic at the end of the interval
  logic        sweep4_valid_q;
  logic [6:0]  sweep4_group_q;
  logic [23:0] sweep4_statistic_q;

  logic [32:0]  sweep_product;
  logic [34:0]  sweep_sum;
  logic [127:0] pending_q;

  assign sweep_product = gap_product(sweep3_low_q, sweep3_high_q, sweep3_top_q);
  assign sweep_sum = close_sum(sweep3_y_q, sweep3_net_q, sweep_product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep1_valid_q <= 1'b0;
      sweep2_valid_q <= 1'b0;
      sweep3_valid_q <= 1'b0;
      sweep4_valid_q <= 1'b0;
    end else begin
      sweep1_valid_q <= sweep_read;
      sweep2_valid_q <= sweep1_valid_q;
      sweep3_valid_q <= sweep2_valid_q;
      sweep4_valid_q <= sweep3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sweep1_group_q <= sweep_group;
    sweep1_cancel_q <= header_write & (result_q.group == sweep_group);
    sweep1_tag_high_q <= tag_high_q[sweep_group];
    sweep2_group_q <= sweep1_group_q;
    sweep2_cancel_q <= sweep1_cancel_q | (header_write & (result_q.group == sweep1_group_q));
    sweep2_tag_high_q <= sweep1_tag_high_q;
    sweep2_y_q <= copy_read.y;
    sweep2_net_q <= copy_read.net;
    sweep2_gap_q <= interval_q - {sweep1_tag_high_q, copy_read.tag};
    sweep2_same_q <= ({sweep1_tag_high_q, copy_read.tag} == interval_q);
    sweep3_group_q <= sweep2_group_q;
    sweep3_cancel_q <= sweep2_cancel_q | (header_write & (result_q.group == sweep2_group_q));
    sweep3_tag_high_q <= sweep2_tag_high_q;
    sweep3_advance_q <= (&sweep2_gap_q[24:16]);
    sweep3_y_q <= sweep2_y_q;
    sweep3_net_q <= sweep2_net_q;
    sweep3_same_q <= sweep2_same_q;
    sweep3_low_q <= sweep2_gap_q[15:0] * drift[7:0];
    sweep3_high_q <= sweep2_gap_q[15:0] * drift[15:8];
    sweep3_top_q <= high_product(sweep2_gap_q[24:16], drift);
    sweep4_group_q <= sweep3_group_q;
    sweep4_statistic_q <= sweep3_same_q ? sweep3_y_q : clamp_statistic(sweep_sum);
  end

  // Move the tag on; a header's write to the group in the same cycle takes precedence
  assign advance_write = sweep3_valid_q & sweep3_advance_q & ~sweep3_cancel_q;
  assign advance_group = sweep3_group_q;
  assign advance_data = sweep3_tag_high_q + 9'd1;

  // Collect alarms, then set them all at phase 160
  logic alarm_update;

  assign alarm_update = closed_q & (phase_q == SWEEP_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 128'd0;
      alarm_map <= 128'd0;
    end else begin
      if (alarm_update) begin
        pending_q <= 128'd0;
      end else if (sweep4_valid_q && sweep4_statistic_q > threshold) begin
        pending_q[sweep4_group_q] <= 1'b1;
      end
      alarm_map <= (alarm_clear ? 128'd0 : alarm_map) | (alarm_update ? pending_q : 128'd0);
    end
  end

endmodule
