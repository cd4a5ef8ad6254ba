# Bank repair and detailed placement

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count $::env(THREADS)
open_timed_stage $::env(OUT)/5_gpl.odb $::env(BANK_SDC) $signal_layers $clock_layers
estimate_parasitics -placement

# Give every port a cell of its own next to its pin
buffer_ports

# Mend slew, load and fanout, scan_en included
repair_design

# Share the write-mask tie cells. The repair above gives each of the 768
# tied mask pins its own cell; one cell for eight neighbouring pins (1.15 um
# of the pin column) serves as well. Later repairs would split the shared
# nets again, so they are kept from them.
set block [ord::get_db_block]
set removed 0
set kept 0
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
foreach inst $memories {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^wmask_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      lappend pins [list $bit $iterm]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $mask_group} {
    set group [lrange $pins $first [expr {$first + $mask_group - 1}]]
    set shared [[lindex $group [expr {[llength $group] / 2}] 1] getNet]
    foreach pair $group {
      set iterm [lindex $pair 1]
      set net [$iterm getNet]
      if {$net eq $shared} continue
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
      if {[llength $drivers] != 1 || ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
        error "place: [$inst getName] [[$iterm getMTerm] getName] is not driven by a tie cell alone"
      }
      $iterm disconnect
      $iterm connect $shared
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $net
        incr removed
      }
    }
    set_dont_touch [get_nets [$shared getName]]
    incr kept
  }
}
puts "place: $kept tie cells each drive $mask_group write-mask pins, $removed removed"

# Legalize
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
