# Top detailed route

source $::env(ROOT)/flow/top/backend.tcl

set_thread_count $::env(THREADS)
set corners {slow fast}
set clock_tree_built 1
load_stage 8_grt $corners
# Route signals on M2 to M7; M1 serves only to reach pins, because router
# wire on M1 beside a cell's own M1 breaks the rule that V0 be as wide as the
# M1 over it (V0.M1.AUX.3)
set route_drc [file join $reports 9_route.drc.rpt]
detailed_route \
  -output_drc $route_drc \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set violations [detailed_route_num_drvs]

# Check antennas, and repair and route again if the kit's rules find any
set antennas [check_antennas -report_file [file join $reports 9_route.antenna.rpt]]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $route_drc -top_routing_layer [lindex $signal_layers end]
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file [file join $reports 9_route.antenna.rpt]]
}

# Fill every gap in the rows. Decap cells are left out, because after routing
# they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

report_wire_length -summary -detailed_route > [file join $reports 9_route.wires.rpt]

# Save before extraction, which drops the router's patches from the session
save_stage 9_route
write_def [file join $out 9_route.def]

# Time the routed wires at each corner from one extraction. The extractor
# stops on shorts that the router left; the tool hook then gives it the
# options to extract in spite of them, so that timing is still read while
# the markers stay counted.
set rules $::env(KIT)/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  puts "route: extraction stopped: $message"
  set extract_fallback {}
  hook extract_fallback
  if {![llength $extract_fallback]} {
    error "route: no extraction of the routed wires"
  }
  extract_parasitics -ext_model_file $rules {*}$extract_fallback
}
set routed_spef [file join $out 9_route.spef]
write_spef $routed_spef
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
report_stage 9_route $corners [list drc_violations $violations antenna_violations $antennas \
  wire_length_um [routed_wire_um] clock_slew_ps [clock_slew_ps]]
