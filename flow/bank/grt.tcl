# Bank global route

source $::env(ROOT)/flow/bank/backend.tcl

set corners {slow fast}
set clock_tree_built 1
load_stage [file join $out 7_cts.odb] $corners
set_layers

# Keep a fifth of each layer's tracks for the detailed router. With the
# kit's quarter, two gcell edges in the logic stayed a track over while
# their layers still had free tracks, and the detailed router had closed
# that route in five rounds.
set layer_adjustment 0.20
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# M2 keeps less. With the shared write-mask ties and fewer hold buffers, one
# M2 gcell among the pin-dense gates of u_compare stayed a track over in both
# routes, while M2 as a whole is under a fifth full.
set m2_adjustment 0.15
set_global_routing_layer_adjustment M2 $m2_adjustment

# Route the whole design and count the gcells left over capacity. The first
# route only serves repair, which moves cells and is followed by a full route
# again. On overflow after that, keep the database and the congestion map for
# reading, and stop.
set congestion [file join $reports 8_grt.congestion.rpt]
proc route_globally {final} {
  file delete $::congestion
  set failed [catch {global_route -congestion_report_file $::congestion -verbose} message]
  set overflow 0
  if {[file exists $::congestion]} {
    set file [open $::congestion]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "grt: $overflow gcells over capacity"
  if {$failed || ($final && $overflow > 0)} {
    write_db [file join $::out 8_grt.overflow.odb]
    write_def [file join $::out 8_grt.overflow.def]
    error "global route leaves $overflow gcells over capacity ($message): see $::congestion"
  }
  return $overflow
}
set first_overflow [route_globally 0]
estimate_parasitics -global_routing
report_stage 8_grt_routed $corners [list overflow_gcells $first_overflow]

# Repair on the global routes, place what moved and route all again, since
# an incremental route may leave a gcell over capacity
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_delay_cells
detailed_placement
check_placement -verbose
set overflow [route_globally 1]

# ASAP7 has no antenna rules, so this reports nothing unless the kit gains some
set antennas [check_antennas -report_file [file join $reports 8_grt.antenna.rpt]]

estimate_parasitics -global_routing
set wires [file join $reports 8_grt.wires.rpt]
report_wire_length -summary -global_route > $wires
report_stage 8_grt $corners [list overflow_gcells $overflow antenna_violations $antennas \
  wire_length_um [reported_wire_um $wires]]
save_stage 8_grt
