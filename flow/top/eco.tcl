# Top ECO on the routed database

source $::env(ROOT)/flow/top/backend.tcl

set_thread_count $::env(THREADS)
set corners {slow fast}
set clock_tree_built 1
load_stage 9_route $corners [file join $out 9_route.spef]
report_stage 9_eco_start $corners

# Take the fillers out, so that new cells find room
remove_fillers

# Mend hold and setup on the extracted wires. Hold was last repaired at the
# tree stage, and the routed wires leave about 200 endpoints short, by up to
# 19 ps, mostly at the header and pass-through port registers. The tool hook
# runs the layout tool's routed repair, which routes the changed nets and
# extracts again. It aims at 40 ps of setup slack: aimed at 0, its repair
# of the routed slews put two BUFx3 in a row, with fanouts of 11 and 9, on a
# net of the core reset's fan-out in the export queue, and the worst path
# fell from +71.7 to +33.3 ps at SS.
set eco_hold_margin 2
set eco_setup_margin 40
set rules $::env(KIT)/rcx_patterns.rules
hook routed_repair

# Fill the rows again and join the supplies. The clock pin's rows stayed
# closed to other cells through every repair; with the last one done, their
# placement blockages come off, so that fillers close those rows too.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Extract the final wires once, as the route stage does
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  puts "eco: extraction stopped: $message"
  set extract_fallback {}
  hook extract_fallback
  if {![llength $extract_fallback]} {
    error "eco: no extraction of the routed wires"
  }
  extract_parasitics -ext_model_file $rules {*}$extract_fallback
}
set eco_spef [file join $out 9_eco.spef]
write_spef $eco_spef
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
report_stage 9_eco $corners [list wire_length_um [routed_wire_um] clock_slew_ps [clock_slew_ps]]

save_stage 9_eco
write_def [file join $out 9_eco.def]
