# Bank scan swap

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count 4
read_kit_lef
read_db $::env(OUT)/3_pdn.odb

# Swap every flop for its scan twin; the chains are stitched after placement
set count [scan_swap scan_en]
puts "scan: swapped $count flops for SDFH, SE on scan_en"

# Connect the new cells' supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT)/4_scan.odb
write_def $::env(OUT)/4_scan.def
