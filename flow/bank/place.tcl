# Bank repair and detailed placement

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count $::env(THREADS)
open_timed_stage $::env(OUT)/5_gpl.odb $::env(BANK_SDC) $signal_layers $clock_layers
estimate_parasitics -placement

# Give every port a cell of its own next to its pin
buffer_ports

# Give each tied pin its own tie cell beside it; the macros' write masks tie 768 pins high
repair_tie_fanout -separation $tie_separation [join $kit_tie_high /]
repair_tie_fanout -separation $tie_separation [join $kit_tie_low /]

# Mend slew, load and fanout, scan_en included, then legalize
repair_design
detailed_placement

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement

report_placed place
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $::env(OUT)/6_place.setup.rpt

write_db $::env(OUT)/6_place.odb
write_def $::env(OUT)/6_place.def
write_verilog -remove_cells [list $kit_tap] $::env(OUT)/6_place.v
