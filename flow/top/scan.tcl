# Top scan swap

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit_lef
read_lef $::env(BANK_LEF)
read_db $::env(OUT)/3_pdn.odb

# Swap every top flop for its scan twin; the chains are stitched after
# global placement, the banks' own chains are wired in the netlist
set count [scan_swap scan_en]
puts "scan: swapped $count flops for SDFH, SE on scan_en"

# Connect the new cells' supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT)/4_scan.odb
write_def $::env(OUT)/4_scan.def
