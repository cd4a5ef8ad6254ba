# Bank global placement and scan stitching

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count $::env(THREADS)
open_timed_stage $::env(OUT)/4_scan.odb $::env(BANK_SDC) $signal_layers $clock_layers

# Place for timing and room for the wires at the macro pins
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by placement
set chains [scan_order $scan_chains $scan_max_length $scan_sync_first]
set lengths [scan_stitch $chains scan_in scan_out $scan_end_buffer $scan_end_inverter $::env(OUT)/scan_chains.txt]
puts "gpl: [llength $lengths] chains of [join $lengths {, }] flops"
global_connect

report_placed gpl

write_db $::env(OUT)/5_gpl.odb
write_def $::env(OUT)/5_gpl.def
# Leave the taps out of the netlist, since they have no logic view
write_verilog -remove_cells [list $kit_tap] $::env(OUT)/5_gpl.v
