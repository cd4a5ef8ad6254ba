# Top floorplan, grid, scan and placement settings

set design fis_slice

# Banks by quadrant: side, row and orientation, each port edge facing the band
set bank_master fis_bank
set bank_quadrants {
  u_bank0 {west south R0}
  u_bank1 {east south MY}
  u_bank2 {west north MX}
  u_bank3 {east north R180}
}
set bank_port_edge north
set channel_width 10.8
set channel_max   12.0
set edge_margin   2.16

# Band sizing: the worst vertical cut holds the pass-through, the request
# bus and one side's ORed results, plus the top's own nets. The local share
# comes from trial global routes, where 15% left the band's middle overflowed.
set band_through_ports {pt_in_*}
set band_request_pins  {req_* cfg_*}
set band_result_pins   {rsp_*}
set band_local_share   0.25
set band_track_share   0.5
set band_derating {M2 0.50 M4 0.90 M6 0.90}

# CUSUM memories upright and back to back over the channel, west then east,
# each pin edge facing the band's logic on its own side. Upright, a memory
# closes M2 and M4 over its height and halo, and the band is sized so that
# the cut through a memory still meets the band's track share on M6 above it.
set memory_master       fakeregfile_128x64
set memory_orientations {R0 MY}
set memory_gap          4.0
set memory_halo         2.0
set memory_rise         0.55
set memory_open_layers  {M6}
set memory_via_blocks   {V3 V4}

# Taps and rows
set tap_distance  25.0
set row_min_width 14.0

# Pins by edge, first match wins; clock under the south channel
set pin_sides {
  vrd_*    north
  exp_*    north
  pt_in_*  west
  pt_out_* east
  *        south
}
set pin_channel_ports {core_clk}

# Rows under the south channel, in the edge margin below the banks, for the
# buffer of the clock pin, so that the pin drives a short wire
set pin_buffer_rows       4
set pin_buffer_rows_width 14.1

# The same rows run on under the south banks, over the header inputs'
# pins, and each header input's buffer stands in them beside its pin.
# Without it a header pin drove its 118 um wire north over the bank
# itself, which a timing view carries as one lumped load, and the top's
# SS view read the hold of hdr_data[1] 9.6 ps better than flat timing.
set pin_buffer_ports      {hdr_valid hdr_data*}
set pin_buffer_master     BUFx4_ASAP7_75t_R
set pin_buffer_reach      1.0
set pin_buffer_clearance  2.0
set pin_row_tap_pitch     20.0
set pin_layers_vertical   {M7}
set pin_layers_horizontal {M4 M6}
set pin_band_keepout 1.0

# Pass-through bits in order from the band's foot, bit i of pt_in and pt_out
# at one height and on one layer, the layers taking turns
set pin_through_pairs {
  pt_in_data  pt_out_data  512
  pt_in_side  pt_out_side  64
}
set pin_through_layers {M4 M6}

# Power grid
set grid_rail_width   0.018
set grid_m5_width     0.12
set grid_m5_spacing   0.072
set grid_m5_pitch     5.4
set grid_m5_offset    0.3
set grid_m6_width     0.288
set grid_m6_pitch     10.8
set grid_m6_offset    1.0
set grid_memory_halo  1.0
set grid_m7_width     0.544
set grid_m7_spacing   0.072
set grid_m7_pitch     10.8
set grid_mesh_width   2.0
set grid_mesh_pitch   6.25
set grid_bump_pitch   50.0
set grid_bump_edge    5.0

# Static drop estimate at the typical corner. A bank draws 37 mW: its placed
# run's 59 mW with every clock free, less the macro clock energy that the
# read and write gates save, plus sign-off's 1.2 mW a macro. A CUSUM macro
# draws 1.2 mW and its clock pins' energy at every cycle.
set ir_supply      0.7
set ir_budget_pct  2.5
set ir_activity    0.1
set ir_bank_mw     37.0
set ir_memory_mw   6.0

# Placement; pass-through stages by edge
set passthrough_stages {
  u_passthrough.west_q* west
  u_passthrough.east_q* east
}
set passthrough_strip 15.0

# Ports of each strip, whose inverters and buffers join the strip's flops
set passthrough_ports {
  west pt_in_*
  east pt_out_*
}

set place_density  0.45
set tie_separation 2.0
set setup_margin   0.0

# Routing; the trial global route takes the kit's layer adjustment
set signal_layers {M2 M7}
set congestion_adjustment 0.25
set clock_layers  {M4 M7}
set pin_layers    [concat $pin_layers_vertical $pin_layers_horizontal]

# Scan: top chains on ports 32 to 47 by clock domain, the banks' on 0 to 31
set scan_domains {
  core_clk {32 46}
  apb_clk  {47 47}
}
set scan_clock_ports {core_clk core_clk apb_clk apb_pclk}
set scan_max_length  800
set scan_sync_first  {sync[^/.]*[/.]meta}
set scan_end_buffer   {BUFx2_ASAP7_75t_R A Y}
set scan_end_inverter {INVx1_ASAP7_75t_R A Y}

# Checks of scripts/check_floorplan.tcl and the stages at which each applies
set floorplan_checks {
  banks       {floorplan scan placed}
  channels    {floorplan scan placed}
  band        {floorplan scan placed}
  band_cells  {placed}
  pin_sides   {floorplan scan placed}
  layers      {floorplan scan placed}
  power_only  {floorplan scan placed}
  rows        {floorplan scan placed}
  top_chains  {placed}
}
