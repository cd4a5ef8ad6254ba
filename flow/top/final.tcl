# Top final database

source $::env(ROOT)/flow/top/backend.tcl

set_thread_count $::env(THREADS)
set corners {slow typical fast}
set clock_tree_built 1

# Read the routed parasitics into every corner. The wires are those of the
# ECO stage, and extracting again here would drop the router's patches.
# The copy is dated now, since make judges this stage by its outputs' dates.
set spef [file join $out 10_final.spef]
file copy -force [file join $out 9_eco.spef] $spef
file mtime $spef [clock seconds]
load_stage 9_eco $corners $spef

# Check antennas once more on the final wires
set antennas [check_antennas -report_file [file join $reports 10_final.antenna.rpt]]

# Join every supply pin, fill and taps included
global_connect
check_placement -verbose

report_stage 10_final $corners [list antenna_violations $antennas wire_length_um [routed_wire_um] \
  typical_clock_slew_ps [clock_slew_ps typical]]

# Stop on any pin over its slew or load limit, which no later step mends
set limits [file join $reports 10_final.limits.rpt]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $limits
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$over > 0} {
  error "$over pins over their slew or load limit: see $limits"
}

# Write the database, the layout and the netlist without fill and taps
save_stage 10_final
write_def [file join $out 10_final.def]
write_verilog -remove_cells $physical_cells [file join $out 10_final.v]
