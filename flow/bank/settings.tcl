# Bank floorplan, grid and scan settings

set design fis_bank

# Outline
set utilization           0.52
set utilization_tolerance 0.01
set aspect_ratio          1.0
set die_margin            1.08
set min_top_strip         10.0

# Core held at release 1.2's size, so that the outline is the same at both
# speed grades and the top's floorplan does not move with the bank's cell
# area. The derivation below still sizes a core from the utilization, and
# the floorplan stops if the held core misses its tolerance.
set core_size {86.076 113.400}

# Macros
set macro_master  fakeregfile_128x64
set macro_halo    2.0
set macro_channel 2.16
set macro_gap     0.288

# Slots by role: pair, half, column, row counted from the port edge
set macro_slots {
  key      0 inner 0
  key      1 inner 1
  state    0 inner 2
  state    1 outer 0
  counters 0 outer 1
  counters 1 outer 2
}

# Patterns that read way, pair and half from a macro's hierarchical name,
# each with the names that its group may take
set macro_patterns {
  way  {{g_way[^0-9]{0,3}([0-9]+)} {}}
  pair {{u_(key|state|count)_} {key key state state count counters}}
  half {{_(low|high)[./]} {low 0 high 1}}
}

# Sides and orientations by way; pins face the central logic
set way_side        {0 west 1 east}
set way_orientation {0 MY 1 R0}

# Pins
set pin_edge   north
set pin_layers {M5}
set pin_corner_keepout 2.0

# Port order from west to east; scan ports stand over their chain's strip
set pin_order {
  rsp_exp_data[383:192]
  req_data[239:128]
  req_valid
  core_rst_n
  core_clk
  test_mode
  scan_en
  req_data[127:0]
  cfg_window[15:0]
  init_done
  rsp_valid
  rsp_exp_valid
  rsp_verdict[8:0]
  rsp_exp_data[191:0]
}

# Taps and rows
set tap_distance  25.0
set row_min_width 14.0

# Power grid
set grid_rail_width   0.018
set grid_m5_width     0.12
set grid_m5_spacing   0.072
set grid_m5_pitch     2.16
set grid_m5_offset    1.08
set grid_m5_clearance 0.5
set grid_m6_width     0.288
set grid_m6_spacing   0.096
set grid_m6_pitch     4.32
set grid_m6_offset    1.08
set grid_pin_layer    M6

# Placement
set place_density  0.60
set mask_group     8
set setup_margin   0.0

# Routing
set signal_layers {M2 M6}
set clock_layers  {M4 M6}

# Scan
set scan_chains      8
set scan_max_length  800
set scan_sync_first  {sync[^/.]*[/.]meta}
set scan_end_buffer   {BUFx2_ASAP7_75t_R A Y}
set scan_end_inverter {INVx1_ASAP7_75t_R A Y}

# Checks of scripts/check_floorplan.tcl and the stages at which each applies
set floorplan_checks {
  utilization {scan}
  keepouts    {floorplan scan placed}
  macros      {floorplan scan placed}
  pins        {floorplan scan placed}
  layers      {floorplan scan placed}
  rows        {floorplan scan placed}
  chains      {placed}
}

# Delay cells for hold repair. HB4xp67 is left out: at 67 ps at SS for 34 ps
# at FF, one of them on a scan input left a scan path of the flat top 5 ps
# short at SS, and the bank's own timing cannot see the top's part of it.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
