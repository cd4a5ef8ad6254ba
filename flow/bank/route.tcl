# Bank detailed route

source $::env(ROOT)/flow/bank/backend.tcl

set corners {slow fast}
set clock_tree_built 1
load_stage [file join $out 8_grt.odb] $corners
set_layers

# Keep vias off the SRAM pins. The pins are 24 nm squares on M4 that end
# 76 nm from the macro's wide M4 obstruction, and the M4 pad of any via on
# them comes within the 72 nm that wide metal asks. Each pin is then reached
# along M4 and left by a via one track further out.
set block [ord::get_db_block]
set via_layers {V3 V4}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set strip ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$strip eq ""} {
      set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $strip x1 y1 x2 y2
      set strip [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  foreach layer $via_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
  }
}

# Route on M2 to M6, since M7 and up belong to the top. M1 serves only to
# reach pins: router wires on M1 beside the cells' own M1 break the kit's
# rule that V0 be exactly as wide as the M1 over it (V0.M1.AUX.3).
set route_drc [file join $reports 9_route.drc.rpt]
detailed_route \
  -output_drc $route_drc \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set violations [detailed_route_num_drvs]

# Check antennas, and repair and reroute if the kit's rules find any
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

# Time the routed wires at each corner from one extraction
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
set routed_spef [file join $out 9_route.spef]
write_spef $routed_spef
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
report_stage 9_route $corners [list drc_violations $violations antenna_violations $antennas \
  wire_length_um [routed_wire_um]]
