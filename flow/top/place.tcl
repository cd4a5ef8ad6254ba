# Top repair and detailed placement

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/top/settings.tcl
source $::env(ROOT)/flow/top/open.tcl

set_thread_count $::env(THREADS)
open_top_stage 5_gpl
estimate_parasitics -placement

# Give every port a cell of its own; with rows in the band alone, the cells
# of south and north ports settle at the band's edge
buffer_ports
join_port_cells
place_pin_buffers

# Give each tied pin its own tie cell beside it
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

report_top_placed place

# Report the worst ten setup paths over every group, then each group's worst end
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $::env(OUT)/6_place.setup.rpt
report_checks -path_delay max -format end >> $::env(OUT)/6_place.setup.rpt

write_db $::env(OUT)/6_place.odb
write_def $::env(OUT)/6_place.def
write_verilog -remove_cells [list $kit_tap] $::env(OUT)/6_place.v
