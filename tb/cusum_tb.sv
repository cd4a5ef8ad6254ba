// CUSUM unit testbench

`timescale 1ns/1ps

module cusum_tb;

  localparam int     GROUPS = 128;
  localparam real    PERIOD_NS = 2.0;
  localparam int     LENGTH = 1;
  localparam longint P = 1024 * LENGTH;
  localparam longint Y_MAX = 16777215;
  localparam longint NET_MAX = 8388607;
  localparam longint IDLE_OLD = 16384;
  localparam longint READ_PHASE = 16;
  localparam longint SET_PHASE = 161;
  localparam longint FINDINGS_PHASE = 2;
  localparam longint PROBE_CHOICE_PHASE = 900;
  localparam longint PROBE_PHASE = 950;
  localparam int     CLEAR_SLACK = 3;
  localparam longint TAG_SPAN = 33554432;
  localparam longint MOVE_GAP = 33488896;
  localparam longint TAG_STEP = 65536;

  typedef struct packed {
    bit [6:0] group;
    bit       up;
    bit       down;
  } header_t;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         test_mode = 0;
  logic         hdr_ready = 0;
  logic         count_valid = 0;
  logic         count_up = 0;
  logic         count_down = 0;
  logic [6:0]   count_group = '0;
  logic [15:0]  count_interval = '0;
  logic [15:0]  drift = '0;
  logic [23:0]  threshold = '0;
  logic [12:0]  interval_length = 13'(LENGTH);
  logic         alarm_clear = 0;
  wire  [15:0]  interval;
  wire  [127:0] alarm_map;
  wire          clear_done;

  fis_cusum dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Run options
  string     test_name;
  int        seed;
  bit [63:0] random_state;
  realtime   deadline_ns = 0;

  // Reference model, intervals counted in full
  longint     model_tag[GROUPS];
  longint     model_net[GROUPS];
  longint     model_y[GROUPS];
  longint     drift_value;
  longint     threshold_value;
  longint     base_threshold;
  bit [127:0] expected_map;
  bit [127:0] findings;
  bit         findings_pending;
  longint     findings_interval = -1;
  longint     findings_threshold;
  longint     findings_statistic[GROUPS];

  // Cycle position, counter value of the current cycle
  longint cycle_count = -1;
  longint jumped_cycles = 0;
  longint current = 0;
  longint phase = 0;

  // Traffic
  header_t    planned[longint];
  bit         free_cycle[longint];
  int         load_percent = 0;
  int         syn_percent[GROUPS];
  bit [127:0] traffic_mask = '1;
  bit [127:0] reserved_mask = '0;
  bit         quiet = 0;
  bit         every_cycle = 0;
  longint     last_header_cycle = -1;
  int         free_count_low = 0;
  int         free_count_high = 0;
  longint     free_floor_interval = -1;
  longint     free_floor_phase = 0;
  longint     free_floor_default = 0;

  // Clears
  int         clear_percent = 0;
  longint     clear_every = 0;
  longint     clear_phase_fixed = 500;
  longint     clear_cycle = -1;
  longint     clear_settle = -1;
  bit [127:0] map_before_clear;

  // Probes
  int         probe_every = 0;
  int         probe_list[$];
  int         probe_next = 0;
  bit [127:0] focus_mask = '0;
  int         probe_group = -1;
  longint     forced_probe[longint];
  longint     forced_step[longint];

  // Counts
  longint header_total = 0;
  longint sweep_total = 0;
  longint alarm_total = 0;
  longint clear_total = 0;
  longint probe_total = 0;
  longint progress_every = 1000;

  // Random numbers
  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint below(longint n);
    if (n <= 1) return 0;
    return longint'(next_random() >> 1) % n;
  endfunction

  function automatic longint between(longint low, longint high);
    return low + below(high - low + 1);
  endfunction

  // Model arithmetic
  function automatic longint clamp_y(longint value);
    if (value < 0) return 0;
    if (value > Y_MAX) return Y_MAX;
    return value;
  endfunction

  function automatic longint clamp_net(longint value);
    if (value < -NET_MAX) return -NET_MAX;
    if (value > NET_MAX) return NET_MAX;
    return value;
  endfunction

  function automatic void apply_header(int group, longint delta, longint header_interval);
    if (model_tag[group] == header_interval) begin
      model_net[group] = clamp_net(model_net[group] + delta);
    end else begin
      model_y[group] = clamp_y(model_y[group] + model_net[group] -
                               (header_interval - model_tag[group]) * drift_value);
      model_net[group] = delta;
      model_tag[group] = header_interval;
    end
  endfunction

  // Statistic of a group at the end of interval n
  function automatic longint statistic(int group, longint n);
    if (model_tag[group] == n + 1) return model_y[group];
    return clamp_y(model_y[group] + model_net[group] - (n - model_tag[group] + 1) * drift_value);
  endfunction

  function automatic longint interval_cycle(longint n, longint at_phase);
    return n * P + at_phase;
  endfunction

  // Report a mismatch and stop
  task automatic fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endtask

  task automatic compare_map();
    bit [127:0] difference = alarm_map ^ expected_map;
    int shown = 0;
    if (^alarm_map === 1'bx) begin
      fail($sformatf("interval %0d phase %0d: alarm map has unknown bits %h", current, phase, alarm_map));
    end
    for (int g = 0; g < GROUPS && shown < 8; g++) begin
      if (difference[g]) begin
        $display("BENCH FAIL interval %0d phase %0d group %0d: alarm expected %0d seen %0d (statistic %0d at the end of interval %0d, threshold %0d)",
                 current, phase, g, expected_map[g], alarm_map[g], findings_statistic[g],
                 findings_interval, findings_threshold);
        shown++;
      end
    end
    $fatal(1, "alarm map differs from the model at interval %0d phase %0d", current, phase);
  endtask

  // Sweep of interval n, taken from the model once every header of n is applied
  task automatic take_findings(longint n);
    findings = '0;
    for (int g = 0; g < GROUPS; g++) begin
      findings_statistic[g] = statistic(g, n);
      findings[g] = findings_statistic[g] > threshold_value;
    end
    findings_interval = n;
    findings_threshold = threshold_value;
    findings_pending = 1;
    sweep_total++;
    alarm_total += $countones(findings);
  endtask

  // Back-door write of both tables, tag given as a distance behind the current interval
  task automatic preload(int group, longint distance, longint net, longint y);
    longint     tag = current - distance;
    logic [63:0] word;
    if (net < -NET_MAX || net > NET_MAX || y < 0 || y > Y_MAX || distance < 0 || distance >= 65536) begin
      fail($sformatf("preload of group %0d out of range: distance %0d net %0d y %0d", group, distance, net, y));
    end
    word = {y[23:0], net[23:0], tag[15:0]};
    dut.u_count.u_macro.mem[group] = word;
    dut.u_copy.u_macro.mem[group] = word;
`ifndef CUSUM_TB_LOW_TAG_ONLY
    dut.tag_high_q[group] = tag[24:16];
`endif
    model_tag[group] = tag;
    model_net[group] = net;
    model_y[group] = y;
  endtask

  // Word whose y + net - gap * drift at the end of the current interval is the given value,
  // with what y cannot hold moved into net
  task automatic preload_statistic(int group, longint distance, longint net, longint value);
    longint y = value - net + (distance + 1) * drift_value;
    if (y < 0) begin
      net = clamp_net(net + y);
      y = 0;
    end else if (y > Y_MAX) begin
      net = clamp_net(net + y - Y_MAX);
      y = Y_MAX;
    end
    preload(group, distance, net, y);
  endtask

  // Per-interval set-up: free cycles, clear and probe choice
  task automatic start_interval();
    int free_count;
    longint floor_phase = (current == free_floor_interval) ? free_floor_phase : free_floor_default;

    if (free_count_high > 0) begin
      free_count = int'(between(free_count_low, free_count_high));
      for (int i = 0; i < free_count; i++) begin
        free_cycle[interval_cycle(current, between(floor_phase, P - 1))] = 1;
      end
    end

    clear_cycle = -1;
    if (clear_every > 0 && current % clear_every == clear_every - 1) begin
      clear_cycle = interval_cycle(current, clear_phase_fixed);
    end else if (clear_percent > 0 && below(100) < clear_percent) begin
      if (below(100) < 15) clear_cycle = interval_cycle(current, between(20, 140));
      else clear_cycle = interval_cycle(current, between(200, 880));
    end

    if (current % progress_every == 0 && current > 0) begin
      $display("interval %0d: %0d headers, %0d sweeps, %0d alarm findings, %0d clears, %0d probes",
               current, header_total, sweep_total, alarm_total, clear_total, probe_total);
    end
  endtask

  // Probe: one group kept free of traffic for the rest of the interval, and the
  // threshold set to its statistic or one below, so that its alarm bit shows the exact value
  task automatic choose_probe();
    probe_group = -1;
    if (forced_probe.exists(current)) begin
      probe_group = forced_probe[current];
      forced_probe.delete(current);
    end else if (probe_every > 0 && current % probe_every == 0) begin
      if (probe_list.size() > 0) begin
        probe_group = probe_list[probe_next % probe_list.size()];
        probe_next++;
      end else if (focus_mask != 0 && below(2) == 1) begin
        do probe_group = int'(below(GROUPS)); while (!focus_mask[probe_group]);
      end else begin
        probe_group = int'(below(GROUPS));
      end
    end

    // Clear a bit already set, or the probe's sweep cannot show it
    if (probe_group >= 0 && expected_map[probe_group]) clear_cycle = cycle_count + 1;
  endtask

  task automatic set_probe_threshold();
    longint value;
    longint step;
    if (probe_group >= 0) begin
      value = statistic(probe_group, current);
      step = below(2);
      if (forced_step.exists(current)) begin
        step = forced_step[current];
        forced_step.delete(current);
      end
      threshold_value = (value > 0) ? value - step : 0;
      probe_total++;
    end else begin
      threshold_value = base_threshold;
    end
    threshold = 24'(threshold_value);
  endtask

  function automatic bit allowed(int group);
    return traffic_mask[group] && !reserved_mask[group] && group != probe_group;
  endfunction

  function automatic header_t random_header();
    header_t header;
    int      roll;
    header.group = '0;
    header.up = 0;
    header.down = 0;
    for (int tries = 0; tries < 64; tries++) begin
      int group = int'(below(GROUPS));
      if (allowed(group)) begin
        header.group = 7'(group);
        roll = int'(below(100));
        if (roll < syn_percent[group]) header.up = 1;
        else if (roll < syn_percent[group] + (100 - syn_percent[group]) * 3 / 4) header.down = 1;
        else begin
          header.up = 1;
          header.down = 1;
        end
        return header;
      end
    end
    return header;
  endfunction

  // Drive the counted header of this cycle, if any
  task automatic drive_header();
    header_t header;
    bit      valid = 0;
    longint  header_interval;

    if (cycle_count >= 2) begin
      if (planned.exists(cycle_count)) begin
        header = planned[cycle_count];
        planned.delete(cycle_count);
        if (free_cycle.exists(cycle_count)) free_cycle.delete(cycle_count);
        valid = 1;
      end else if (free_cycle.exists(cycle_count)) begin
        free_cycle.delete(cycle_count);
      end else if (!quiet && load_percent > 0 && (load_percent >= 100 || below(100) < load_percent)) begin
        header = random_header();
        valid = header.up || header.down;
      end
    end

    count_valid = valid;
    if (valid) begin
      header_interval = (cycle_count - 2) / P;
      count_group = header.group;
      count_up = header.up;
      count_down = header.down;
      count_interval = 16'(header_interval);
      apply_header(header.group, longint'(header.up) - longint'(header.down), header_interval);
      header_total++;
      last_header_cycle = cycle_count;
    end else begin
      count_up = 0;
      count_down = 0;
      if (every_cycle && cycle_count >= 2) begin
        fail($sformatf("interval %0d phase %0d group -: no header to drive in a run that needs one every cycle",
                       current, phase));
      end
    end
  endtask

  // Work of one cycle, at its falling edge
  task automatic cycle_work();
    if (interval !== 16'(current)) begin
      fail($sformatf("interval %0d phase %0d group -: interval output expected %0d seen %0d",
                     current, phase, 16'(current), interval));
    end

    // Fold in the last sweep from the cycle its bits must show
    if (phase == SET_PHASE && findings_pending) begin
      expected_map |= findings;
      findings_pending = 0;
    end

    // Check the map, allowing a clear a few cycles to land
    if (alarm_map !== expected_map && !(cycle_count <= clear_settle && alarm_map === map_before_clear)) begin
      compare_map();
    end

    if (phase == FINDINGS_PHASE && current >= 1) begin
      take_findings(current - 1);
      probe_group = -1;
    end
    if (phase == PROBE_CHOICE_PHASE) choose_probe();
    if (phase == PROBE_PHASE) set_probe_threshold();

    // Pulse the clear
    alarm_clear = 0;
    if (cycle_count == clear_cycle) begin
      alarm_clear = 1;
      map_before_clear = expected_map;
      expected_map = '0;
      clear_settle = cycle_count + CLEAR_SLACK;
      clear_total++;
    end

    drive_header();
  endtask

  task automatic tick();
    @(negedge clk);
    cycle_count++;
    phase++;
    if (phase == P) begin
      phase = 0;
      current++;
      start_interval();
    end
    cycle_work();
  endtask

  task automatic run_to(longint target);
    while (cycle_count < target) tick();
  endtask

  // Reset, wait for the table clear, and leave the bench one cycle before counting
  task automatic reset_unit();
    int waited = 0;
    rst_n = 0;
    hdr_ready = 0;
    drift = 16'(drift_value);
    threshold_value = base_threshold;
    threshold = 24'(threshold_value);
    repeat (8) @(negedge clk);
    rst_n = 1;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 400) fail("interval - group -: clear_done expected 1 seen 0 after 400 cycles");
    end while (clear_done !== 1'b1);
    $display("table clear done %0d cycles after reset", waited);
    for (int g = 0; g < GROUPS; g++) begin
      model_tag[g] = 0;
      model_net[g] = 0;
      model_y[g] = 0;
    end
    current = 0;
    expected_map = '0;
  endtask

  // Raise hdr_ready: this cycle has counter value 0
  task automatic start_counting();
    @(negedge clk);
    hdr_ready = 1;
    cycle_count = 0;
    phase = 0;
    current = 0;
    start_interval();
    cycle_work();
  endtask

  task automatic plan_header(longint cycle, int group, bit up, bit down);
    header_t header;
    header.group = 7'(group);
    header.up = up;
    header.down = down;
    planned[cycle] = header;
  endtask

  // First interval, up to a limit, whose statistic is below the level, for a group with no more headers
  function automatic longint first_interval_below(int group, longint level, longint limit);
    for (longint n = current; n <= limit; n++) begin
      if (statistic(group, n) < level) return n;
    end
    return -1;
  endfunction

  // Probe a group in the intervals around n, one below and one at its statistic in turn
  task automatic probe_around(int group, longint n);
    if (n < 0) return;
    $display("group %0d: statistic falls at the end of interval %0d", group, n);
    for (longint m = n - 3; m <= n + 3; m++) begin
      if (m > current) begin
        forced_probe[m] = group;
        forced_step[m] = (m % 2 == 0) ? 1 : 0;
      end
    end
  endtask

  // Idle run: groups counted in intervals 0 to 2, groups preloaded far behind or
  // saturated, then a link idle for long stretches
  task automatic run_idle(bit long_run);
    int     counted[4] = '{3, 40, 77, 126};
    int     behind[4] = '{10, 50, 90, 120};
    longint behind_distance[4] = '{48800, 48900, 49000, 49151};
    int     saturated[2] = '{20, 100};
    longint saturated_distance[2];
    longint saturated_until[2];
    int     held = 64;
    longint last;
    longint excess;

    if (!$value$plusargs("drift=%d", drift_value)) drift_value = 1;
    base_threshold = 0;
    last = long_run ? 65545 : 17000;
    void'($value$plusargs("idle_intervals=%d", last));
    if (long_run) begin
      saturated_distance = '{0, 0};
      saturated_until = '{30000, 50000};
      progress_every = 4096;
    end else begin
      saturated_distance = '{49000, 100};
      saturated_until = '{5000, 15500};
      progress_every = 2048;
    end
    deadline_ns = (last + 8) * P * PERIOD_NS * 1.2 + 100000;
    $display("run idle%s: drift %0d, threshold 0, to interval %0d", long_run ? "" : "_short", drift_value, last);

    reset_unit();

    // Preload saturated groups, a held group and groups far behind
    for (int i = 0; i < 2; i++) begin
      excess = (saturated_distance[i] + 1 + saturated_until[i]) * drift_value + 1000;
      preload(saturated[i], saturated_distance[i], excess + 1000, Y_MAX - 1000);
    end
    preload(held, 30000, 0, 5000 + 30001 * drift_value);
    for (int i = 0; i < 4; i++) begin
      preload(behind[i], behind_distance[i], 100, 200 + (behind_distance[i] + 1) * drift_value);
    end
    start_counting();

    // Send 100 SYN to each counted group in intervals 0 to 2, the last group also FIN and SYN with FIN
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 100; j++) plan_header(interval_cycle(n, 10 + 110 * i + j), counted[i], 1, 0);
      end
      for (int j = 0; j < 10; j++) plan_header(interval_cycle(n, 500 + j), counted[3], 0, 1);
      for (int j = 0; j < 5; j++) plan_header(interval_cycle(n, 520 + j), counted[3], 1, 1);
    end

    // Probe each special group in turn
    probe_list = '{counted[0], saturated[0], behind[0], saturated[1], held, counted[3], behind[3]};
    probe_every = long_run ? 16 : 4;
    clear_every = 256;
    clear_phase_fixed = 500;

    // Probe densely where a statistic leaves saturation or reaches zero
    run_to(interval_cycle(3, 10));
    for (int i = 0; i < 2; i++) probe_around(saturated[i], first_interval_below(saturated[i], Y_MAX, last - 8));
    probe_around(held, first_interval_below(held, 1, last - 8));
    probe_around(counted[0], first_interval_below(counted[0], 1, last - 8));
    probe_around(behind[2], first_interval_below(behind[2], 1, last - 8));

    run_to(interval_cycle(last - 4, 250));

    // Send a few more headers after the idle stretch
    $display("interval %0d: headers to idle groups", current);
    plan_header(interval_cycle(last - 4, 300), counted[0], 1, 0);
    for (int j = 0; j < 3; j++) plan_header(interval_cycle(last - 4, 310 + j), counted[1], 1, 0);
    plan_header(interval_cycle(last - 4, 320), counted[2], 0, 1);
    plan_header(interval_cycle(last - 4, 330), behind[0], 1, 0);
    for (int j = 0; j < 2; j++) plan_header(interval_cycle(last - 4, 340 + j), behind[1], 1, 0);
    forced_probe[last - 4] = counted[1];
    forced_probe[last - 3] = behind[1];
    forced_probe[last - 2] = counted[0];
    clear_every = 1;
    run_to(interval_cycle(last, 200));

    for (int i = 0; i < 2; i++) begin
      $display("saturated group %0d: statistic %0d at the end of interval %0d", saturated[i],
               statistic(saturated[i], last - 1), last - 1);
    end
  endtask

  // Preload with y + net - gap * drift drawn from ranges, drawn in a fixed order so
  // that every simulator gets the same words
  task automatic preload_drawn(int group, longint distance_low, longint distance_high,
                               longint net_low, longint net_high, longint value_low, longint value_high);
    longint distance = between(distance_low, distance_high);
    longint net = between(net_low, net_high);
    longint value = between(value_low, value_high);
    preload_statistic(group, distance, net, value);
  endtask

  // Random word for a preload
  task automatic preload_random(int group, longint distance_low, longint distance_high);
    longint distance = between(distance_low, distance_high);
    longint net;
    longint y;
    case (below(3))
      0: net = between(-1000, 1000);
      1: net = between(-100000, 100000);
      default: net = between(-NET_MAX, NET_MAX);
    endcase
    case (below(8))
      0: y = 0;
      1: y = Y_MAX;
      2: y = between(0, 1000);
      3: y = between(Y_MAX - 1000, Y_MAX);
      default: y = between(0, Y_MAX);
    endcase
    preload(group, distance, net, y);
  endtask

  // Groups at net saturation: SYN onto the largest net, FIN onto the smallest
  task automatic saturate(int up_group, int down_group, longint at_phase);
    preload(up_group, 0, NET_MAX - 7, 1000);
    preload(down_group, 0, -NET_MAX + 7, 12000000);
    for (int j = 0; j < 20; j++) begin
      plan_header(interval_cycle(current, at_phase + j), up_group, 1, 0);
      plan_header(interval_cycle(current, at_phase + 30 + j), down_group, 0, 1);
    end
    forced_probe[current] = up_group;
    forced_probe[current + 1] = down_group;
    reserved_mask[up_group] = 1;
    reserved_mask[down_group] = 1;
  endtask

  // Preload run: every group preloaded at a distance below 49,152 intervals, traffic,
  // preloads again in the middle, and a long light tail past 65,536 intervals of idleness
  task automatic run_preload();
    longint drift_choices[8] = '{1, 3, 40, 100, 255, 256, 300, 1000};
    longint special_distance[10] = '{0, 1, 2, 16383, 16384, 16385, 32767, 32768, 49150, 49151};
    bit [127:0] idle_groups = '0;
    longint busy_end = 3000;
    longint last = 17000;
    int     up_group = 5;
    int     down_group = 6;

    drift_value = drift_choices[below(8)];
    void'($value$plusargs("drift=%d", drift_value));
    void'($value$plusargs("busy_intervals=%d", busy_end));
    void'($value$plusargs("preload_intervals=%d", last));
    base_threshold = 8000000;
    progress_every = 1000;
    deadline_ns = (last + 8) * P * PERIOD_NS * 1.2 + 100000;
    $display("run preload: drift %0d, busy to interval %0d, light to interval %0d", drift_value, busy_end, last);

    reset_unit();

    // Preload every group; sixteen groups far behind stay idle until the end
    for (int g = 0; g < GROUPS; g++) syn_percent[g] = 20 + 20 * int'(below(4));
    for (int i = 0; i < 16; i++) idle_groups[8 * i + 7] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      if (idle_groups[g]) begin
        preload_drawn(g, 48600, 49151, -100000, 100000, 0, Y_MAX + 3000000);
      end else if (g >= 10 && g < 20) begin
        preload_random(g, special_distance[g - 10], special_distance[g - 10]);
      end else begin
        preload_random(g, 0, 49151);
      end
    end
    saturate(up_group, down_group, 100);
    traffic_mask = ~idle_groups;
    focus_mask = idle_groups;
    start_counting();

    load_percent = 30;
    clear_percent = 60;
    probe_every = 1;

    // Release the saturated groups once probed
    run_to(interval_cycle(2, 10));
    reserved_mask = '0;

    // Preload half of the busy groups again in a quiet stretch
    for (int round = 1; round <= 2; round++) begin
      longint at = busy_end * round / 3;
      run_to(interval_cycle(at, 560));
      quiet = 1;
      run_to(interval_cycle(at, 600));
      $display("interval %0d: preload of half the groups", current);
      for (int g = 0; g < GROUPS; g++) begin
        if (!idle_groups[g] && g != up_group && g != down_group && below(2) == 1) preload_random(g, 0, 49151);
      end
      saturate(up_group, down_group, 620);
      quiet = 0;
      run_to(interval_cycle(at + 2, 10));
      reserved_mask = '0;
    end

    // Light tail
    run_to(interval_cycle(busy_end, 0));
    $display("interval %0d: light traffic from here", current);
    load_percent = 1;
    clear_percent = 30;

    // Send one header to every group at the end
    run_to(interval_cycle(last - 2, 150));
    load_percent = 0;
    final_headers(last - 2);
    run_to(interval_cycle(last, 200));
  endtask

  // One header to every group, in random order, from phase 200
  task automatic final_headers(longint n);
    int order[GROUPS];
    for (int g = 0; g < GROUPS; g++) order[g] = g;
    for (int i = GROUPS - 1; i > 0; i--) begin
      int j = int'(below(i + 1));
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    $display("interval %0d: one header to every group", n);
    for (int i = 0; i < GROUPS; i++) begin
      case (below(3))
        0: plan_header(interval_cycle(n, 200 + i), order[i], 1, 0);
        1: plan_header(interval_cycle(n, 200 + i), order[i], 0, 1);
        default: plan_header(interval_cycle(n, 200 + i), order[i], 1, 1);
      endcase
    end
  endtask

  // Contention run: a header in nearly every cycle, groups far behind with no traffic,
  // and groups preloaded far behind that get SYN around their sweep read
  task automatic run_contention();
    bit [127:0] idle_groups = '0;
    longint last = 17000;
    longint rounds = 0;
    longint kind_count[4] = '{0, 0, 0, 0};

    drift_value = 3;
    void'($value$plusargs("contention_intervals=%d", last));
    base_threshold = 1000000;
    progress_every = 500;
    deadline_ns = (last + 8) * P * PERIOD_NS * 1.2 + 100000;
    $display("run contention: drift %0d, to interval %0d", drift_value, last);

    reset_unit();

    // Preload sixteen groups far behind, never sent headers, and the rest at random
    while ($countones(idle_groups) < 16) idle_groups[below(GROUPS)] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      syn_percent[g] = 30 + 20 * int'(below(4));
      if (idle_groups[g]) begin
        longint low = (below(2) == 1) ? IDLE_OLD : 48000;
        if (below(2) == 1) preload_drawn(g, low, 49000, -1000000, 1000000, 200000, 16000000);
        else preload_drawn(g, low, 49000, -1000000, 1000000, Y_MAX - 3000, Y_MAX + 60000);
      end else begin
        longint distance = between(0, 49151);
        longint net = between(-10000, 10000);
        preload(g, distance, net, between(0, 3000000));
      end
    end
    traffic_mask = ~idle_groups;
    focus_mask = idle_groups;
    start_counting();

    load_percent = 100;
    // Leave a header-free cycle only after the sweep, so that the sweep always meets header writes
    free_count_low = 1;
    free_count_high = 4;
    free_floor_default = 200;
    clear_percent = 70;
    probe_every = 1;

    // Rounds of groups preloaded far behind in a quiet stretch, with SYN aimed at the
    // next sweep's read of the group
    for (longint j = 64; j + 4 < last - 4; j += 5) begin
      int     count = (below(10) < 7) ? 1 : 2;
      int     targets[2];
      int     kinds[2];
      longint latest = 200;

      for (int i = 0; i < count; i++) begin
        do targets[i] = int'(below(GROUPS)); while (idle_groups[targets[i]] || (i == 1 && targets[1] == targets[0]));
        kinds[i] = int'(below(100));
        kinds[i] = (kinds[i] < 35) ? 0 : (kinds[i] < 65) ? 1 : (kinds[i] < 85) ? 2 : 3;
      end

      // Keep the targets free of traffic, then preload them in a quiet stretch
      run_to(interval_cycle(j, 560));
      for (int i = 0; i < count; i++) reserved_mask[targets[i]] = 1;
      run_to(interval_cycle(j, 590));
      quiet = 1;
      run_to(interval_cycle(j, 602));
      for (int i = 0; i < count; i++) begin
        preload_drawn(targets[i], IDLE_OLD, 49000, -50000, 50000, 100000, 15000000);
      end
      quiet = 0;

      // Aim headers of the next interval relative to the read at phase 16 + g
      for (int i = 0; i < count; i++) begin
        longint read_cycle = interval_cycle(j + 1, READ_PHASE + targets[i]);
        longint at;
        kind_count[kinds[i]]++;
        case (kinds[i])
          0: begin
            for (longint offset = -6; offset <= 10; offset++) begin
              if (!planned.exists(read_cycle + offset)) plan_header(read_cycle + offset, targets[i], 1, 0);
            end
            at = read_cycle + 10;
          end
          1: begin
            at = read_cycle + between(-6, 10);
            while (planned.exists(at)) at++;
            plan_header(at, targets[i], 1, 0);
          end
          2: begin
            at = interval_cycle(j + 1, between(200, 700));
            while (planned.exists(at)) at++;
            plan_header(at, targets[i], 1, 0);
          end
          default: begin
            at = interval_cycle(j + 1, between(2, READ_PHASE + targets[i] - 7));
            while (planned.exists(at)) at++;
            plan_header(at, targets[i], 1, 0);
          end
        endcase
        if (at - interval_cycle(j + 1, 0) + 20 > latest) latest = at - interval_cycle(j + 1, 0) + 20;
      end
      free_floor_interval = j + 1;
      free_floor_phase = latest;
      // Lost SYN can only lower the statistic, so probe one below it
      forced_probe[j + 1] = targets[0];
      forced_step[j + 1] = 1;
      rounds++;

      run_to(interval_cycle(j + 2, 2));
      reserved_mask = '0;
    end
    $display("rounds %0d: %0d bursts at the read, %0d single at the read, %0d later, %0d before the read",
             rounds, kind_count[0], kind_count[1], kind_count[2], kind_count[3]);

    // Send one header to every group at the end
    run_to(interval_cycle(last - 2, 150));
    load_percent = 0;
    final_headers(last - 2);
    run_to(interval_cycle(last, 200));
  endtask

  // Probe a group around the repeat of its 16-bit tag, at its statistic on even offsets
  task automatic probe_repeat(int group, longint n);
    $display("group %0d: 16-bit tag repeats at the sweep of interval %0d", group, n);
    for (longint m = n - 2; m <= n + 2; m++) begin
      forced_probe[m] = group;
      forced_step[m] = ((m - n) % 2 == 0) ? 0 : 1;
    end
  endtask

  // Busy run: a counted header in every cycle, none of them to groups preloaded far
  // behind, until those groups are more than 65,536 intervals behind
  task automatic run_busy();
    int         idle[7] = '{8, 27, 46, 65, 84, 103, 122};
    longint     idle_distance[7] = '{16384, 16400, 24576, 32768, 40000, 48000, 49140};
    int         falling[2] = '{13, 90};
    longint     falling_distance[2] = '{49151, 16420};
    longint     falling_value[2] = '{5000, 30000};
    int         watched[$];
    bit [127:0] idle_groups = '0;
    longint     last = 65600;
    longint     n;

    if (!$value$plusargs("drift=%d", drift_value)) drift_value = 1;
    void'($value$plusargs("busy_intervals=%d", last));
    base_threshold = 0;
    progress_every = 4096;
    deadline_ns = (last + 8) * P * PERIOD_NS * 1.2 + 100000;
    $display("run busy: drift %0d, threshold 0, a header in every cycle to interval %0d", drift_value, last);

    reset_unit();

    // Preload idle groups whose statistic stays above 0 to the end. A small negative net
    // makes a gap taken short show above the statistic, also with drift 0.
    for (int i = 0; i < 7; i++) begin
      preload_statistic(idle[i], idle_distance[i], between(-1000, -1),
                        (last + 2) * drift_value + 100000 + 1000 * i);
      idle_groups[idle[i]] = 1;
      watched.push_back(idle[i]);
    end

    // Preload two that reach 0 well before their tag repeats
    for (int i = 0; i < 2; i++) begin
      preload_statistic(falling[i], falling_distance[i], between(-1000, -1), falling_value[i]);
      idle_groups[falling[i]] = 1;
      watched.push_back(falling[i]);
    end

    // Preload the rest at random
    for (int g = 0; g < GROUPS; g++) begin
      syn_percent[g] = 20 + 20 * int'(below(4));
      if (!idle_groups[g]) preload_random(g, 0, 49151);
    end
    traffic_mask = ~idle_groups;
    focus_mask = idle_groups;
    start_counting();

    load_percent = 100;
    every_cycle = 1;
    clear_every = 256;
    clear_phase_fixed = 500;
    probe_every = 1;

    // Probe at each repeat and where a statistic reaches 0
    foreach (watched[i]) begin
      n = TAG_STEP - 1 + model_tag[watched[i]];
      if (n + 2 < last - 24) probe_repeat(watched[i], n);
    end
    for (int i = 0; i < 2; i++) probe_around(falling[i], first_interval_below(falling[i], 1, last - 32));

    // Send each idle group SYN near the end, probed in that interval and the next
    run_to(interval_cycle(last - 24, 10));
    $display("interval %0d: headers to the idle groups", current);
    foreach (watched[i]) begin
      n = last - 22 + 2 * i;
      for (int j = 0; j < 3; j++) plan_header(interval_cycle(n, 300 + j), watched[i], 1, 0);
      forced_probe[n] = watched[i];
      forced_probe[n + 1] = watched[i];
      forced_step[n + 1] = 0;
    end
    run_to(interval_cycle(last, 200));
    every_cycle = 0;

    foreach (watched[i]) begin
      $display("group %0d: statistic %0d at the end of interval %0d", watched[i],
               statistic(watched[i], last - 1), last - 1);
    end
  endtask

  // Move the interval number on by back door, in a quiet stretch
  task automatic jump_intervals(longint count);
    longint shift = count * P;
    if (count < 0 || count > 60000) begin
      fail($sformatf("interval %0d phase %0d group -: jump of %0d intervals", current, phase, count));
    end
    if (phase < 200 || phase > P - 200 || cycle_count - last_header_cycle < 8) begin
      fail($sformatf("interval %0d phase %0d group -: jump with a header in flight or near a sweep", current, phase));
    end
    foreach (planned[cycle]) begin
      if (cycle > cycle_count) begin
        fail($sformatf("interval %0d phase %0d group -: planned header across a jump", current, phase));
      end
    end
    free_cycle.delete();
    if (count == 0) return;

    dut.interval_q = dut.interval_q + count;
    current += count;
    cycle_count += shift;
    jumped_cycles += shift;
    if (clear_cycle > cycle_count - shift) clear_cycle += shift;
  endtask

  // Jump run events
  typedef enum {EVENT_ZERO, EVENT_MOVE, EVENT_WRAP, EVENT_AIM, EVENT_CARRY} event_kind_t;

  typedef struct {
    longint      at;
    int          group;
    event_kind_t kind;
  } jump_event_t;

  jump_event_t jump_events[$];
  int          aim_count = 0;
  int          single_count = 0;
  longint      event_count[5] = '{0, 0, 0, 0, 0};

  // Keep an event only where the run can serve it
  task automatic add_event(longint at, int group, event_kind_t kind, longint last);
    jump_event_t item;
    if (at < current + 8 || at > last - 8) return;
    item.at = at;
    item.group = group;
    item.kind = kind;
    jump_events.push_back(item);
  endtask

  function automatic longint next_event_at();
    longint earliest = -1;
    foreach (jump_events[i]) begin
      if (earliest < 0 || jump_events[i].at < earliest) earliest = jump_events[i].at;
    end
    return earliest;
  endfunction

  // Probe an interval unless another event holds it
  task automatic probe_at(longint n, int group, longint step);
    if (n <= current || forced_probe.exists(n)) return;
    forced_probe[n] = group;
    forced_step[n] = step;
  endtask

  // Plan one header at a cycle, or the next free one after it
  task automatic plan_free(longint cycle, int group, bit up, bit down);
    while (planned.exists(cycle)) cycle++;
    plan_header(cycle, group, up, down);
  endtask

  // Serve an event
  task automatic handle_event(jump_event_t item, int busy_group);
    longint read_cycle = interval_cycle(item.at, READ_PHASE + item.group);
    longint offset;
    event_count[item.kind]++;
    case (item.kind)
      // Statistic reaching 0, first move of the tag, or the gap passing 2^25
      EVENT_ZERO, EVENT_MOVE, EVENT_WRAP: begin
        probe_at(item.at - 1, item.group, 1);
        probe_at(item.at, item.group, 0);
        probe_at(item.at + 1, item.group, 1);
      end

      // SYN at the read of the sweep that first moves the tag. Twenty more SYN later in
      // the interval lift the statistic above 0, so that a lost SYN shows.
      EVENT_AIM: begin
        if (aim_count % 5 == 4) begin
          for (offset = -6; offset <= 10; offset++) plan_free(read_cycle + offset, item.group, 1, 0);
          $display("interval %0d: SYN burst at the read of group %0d", item.at, item.group);
        end else begin
          offset = -6 + single_count % 17;
          single_count++;
          plan_free(read_cycle + offset, item.group, 1, 0);
          $display("interval %0d: SYN at offset %0d from the read of group %0d", item.at, offset, item.group);
        end
        for (int j = 0; j < 20; j++) plan_free(interval_cycle(item.at, 400 + j), item.group, 1, 0);
        aim_count++;
        forced_probe[item.at] = item.group;
        forced_step[item.at] = 1;
        probe_at(item.at + 1, item.group, 0);
      end

      // Headers on both sides of a carry into bit 16 of the interval number
      default: begin
        for (longint at = -3; at <= 3; at++) plan_free(interval_cycle(item.at, at), busy_group, 1, 0);
        $display("interval %0d: headers across the carry into bit 16", item.at);
      end
    endcase
  endtask

  // Jump run: groups carried past 2^25 intervals of idleness by jumps of the interval number
  task automatic run_jump();
    bit [127:0] idle_groups = '0;
    bit [127:0] chosen = '0;
    int         retire_order[$];
    longint     last = TAG_SPAN + 40 * TAG_STEP;
    int         retire_count = 40;
    int         stretch_limit = 2000;
    int         jumps = 0;
    longint     total = 0;
    longint     carry[14] = '{1, 2, 3, 128, 255, 256, 257, 384, 510, 511, 512, 513, 520, 540};
    longint     stretch_end;
    longint     count;
    longint     at;
    longint     sum;
    int         group;

    if (!$value$plusargs("drift=%d", drift_value)) drift_value = 1;
    void'($value$plusargs("jump_last=%d", last));
    base_threshold = 0;
    progress_every = 1 << 30;
    deadline_ns = (stretch_limit * 5 + 64) * P * PERIOD_NS * 1.2 + 100000;
    $display("run jump: drift %0d, threshold 0, jumps to interval %0d", drift_value, last);

    reset_unit();

    // Preload sixteen idle groups and the rest at random
    while ($countones(idle_groups) < 16) idle_groups[below(GROUPS)] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      syn_percent[g] = 20 + 20 * int'(below(4));
      if (idle_groups[g]) preload_drawn(g, 0, 49151, -1000000, 1000000, 1000, 24000000);
      else preload_random(g, 0, 49151);
    end

    // Pick the traffic groups that go idle, one at each of the first jumps
    while (retire_order.size() < retire_count) begin
      group = int'(below(GROUPS));
      if (!idle_groups[group] && !chosen[group]) begin
        chosen[group] = 1;
        retire_order.push_back(group);
      end
    end

    // Add the events of the idle groups
    for (int g = 0; g < GROUPS; g++) begin
      if (idle_groups[g]) begin
        sum = model_y[g] + model_net[g];
        if (drift_value > 0 && sum > 0) begin
          add_event(model_tag[g] - 1 + (sum + drift_value - 1) / drift_value, g, EVENT_ZERO, last);
        end
        add_event(model_tag[g] + MOVE_GAP, g, EVENT_MOVE, last);
        add_event(model_tag[g] + TAG_SPAN, g, EVENT_WRAP, last);
      end
    end
    foreach (carry[i]) add_event(carry[i] * TAG_STEP, -1, EVENT_CARRY, last);

    traffic_mask = ~idle_groups;
    focus_mask = idle_groups;
    start_counting();

    load_percent = 40;
    clear_every = 1;
    clear_phase_fixed = 500;
    probe_every = 1;

    stretch_end = 3;
    while (stretch_end < last - 4) begin
      longint m = stretch_end;

      // Go quiet, let a traffic group go idle, and jump to just before the next event
      run_to(interval_cycle(m, 280));
      quiet = 1;
      run_to(interval_cycle(m, 300));
      if (jumps < retire_count) begin
        group = retire_order[jumps];
        traffic_mask[group] = 0;
        focus_mask[group] = 1;
        add_event(model_tag[group] + MOVE_GAP, group, (jumps % 4 == 3) ? EVENT_MOVE : EVENT_AIM, last);
        if (jumps % 4 == 3) add_event(model_tag[group] + TAG_SPAN, group, EVENT_WRAP, last);
      end
      count = between(56000, 60000);
      at = next_event_at();
      if (at >= 0 && at - m - 1 < count) count = at - m - 1;
      if (last - 4 - m - 1 < count) count = last - 4 - m - 1;
      if (count < 0) begin
        fail($sformatf("interval %0d phase %0d group -: event at interval %0d passed", current, phase, at));
      end
      jump_intervals(count);
      total += count;
      jumps++;
      quiet = 0;

      // Serve the events of the next intervals, lengthening the stretch where needed
      stretch_end = current + 3;
      for (int i = 0; i < jump_events.size(); ) begin
        if (jump_events[i].at <= stretch_end) begin
          do group = int'(below(GROUPS)); while (!traffic_mask[group]);
          handle_event(jump_events[i], group);
          if (jump_events[i].at + 2 > stretch_end) stretch_end = jump_events[i].at + 2;
          jump_events.delete(i);
          i = 0;
        end else begin
          i++;
        end
      end

      if (jumps % 50 == 0) begin
        $display("interval %0d: %0d jumps, %0d intervals jumped, %0d headers, %0d probes, %0d aims",
                 current, jumps, total, header_total, probe_total, aim_count);
      end
      if (jumps > stretch_limit) begin
        fail($sformatf("interval %0d phase %0d group -: more than %0d jumps", current, phase, stretch_limit));
      end
    end
    $display("%0d jumps, %0d intervals jumped, events: %0d zero, %0d move, %0d wrap, %0d aim, %0d carry",
             jumps, total, event_count[EVENT_ZERO], event_count[EVENT_MOVE], event_count[EVENT_WRAP],
             event_count[EVENT_AIM], event_count[EVENT_CARRY]);
    if (jump_events.size() > 0) begin
      fail($sformatf("interval %0d phase %0d group %0d: event at interval %0d not reached",
                     current, phase, jump_events[0].group, jump_events[0].at));
    end

    // Send one header to every group at the end
    run_to(interval_cycle(last - 2, 150));
    load_percent = 0;
    final_headers(last - 2);
    for (int g = 0, probed = 0; g < GROUPS && probed < 2; g++) begin
      if (idle_groups[g]) begin
        probe_at(last - 2 + probed, g, probed);
        probed++;
      end
    end
    run_to(interval_cycle(last, 200));
  endtask

  // Watchdog
  initial begin : watchdog
    wait (deadline_ns > 0);
    #(deadline_ns);
    fail($sformatf("interval %0d phase %0d group -: watchdog, run %s still going at %0.0f ns",
                   current, phase, test_name, $realtime));
  end

  // Start
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "contention";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'(seed) * 64'd6364136223846793005 + 64'd1442695040888963407;
    if (random_state == 0) random_state = 1;
    void'(next_random());
    $display("run %s seed %0d interval length %0d cycles", test_name, seed, P);

    case (test_name)
      "idle":       run_idle(1);
      "idle_short": run_idle(0);
      "preload":    run_preload();
      "contention": run_contention();
      "busy":       run_busy();
      "jump":       run_jump();
      default:      fail({"interval - group -: no run named ", test_name});
    endcase

    $display("%0d headers, %0d sweeps, %0d alarm findings, %0d clears, %0d probes",
             header_total, sweep_total, alarm_total, clear_total, probe_total);
    $display("FIGURE cycles %0d", cycle_count - jumped_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
