# Top static drop estimate

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit TT
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB_TT)
read_db $::env(OUT)/6_place.odb
read_sdc $::env(TOP_SDC)
kit_wires_and_dont_use
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Price the top's cells at one transition in ten cycles. The bank's view
# carries no power, so each bank and each CUSUM macro gets the figure of the
# settings, which the timer cannot see.
set_power_activity -global -activity $ir_activity
report_power
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_bank_mw / 1000.0}] } \
    $memory_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_memory_mw / 1000.0}] }
}

# Feed each net at its bumps
foreach net {VDD VSS} volts [list $ir_supply 0.0] {
  set sources [open $::env(OUT)/ir/$net.vsrc w]
  foreach line [split [string trim [read [set file [open $::env(OUT)/3_pdn.$net.sources]]]] \n] {
    puts $sources "$line, $volts"
  }
  close $file
  close $sources
  analyze_power_grid -net $net -vsrc $::env(OUT)/ir/$net.vsrc -voltage_file $::env(OUT)/ir/$net.csv
}

# Report the drop at the top's own cells; a bank's current is lumped on one
# node of its own, so its figure says nothing of the grid
proc percent {drop} {
  return [format %.2f%% [expr {100.0 * $drop / $::ir_supply}]]
}
foreach net {VDD VSS} {
  set drops {}
  set worst {0 ""}
  set file [open $::env(OUT)/ir/$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    if {[string match u_bank* $inst]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $ir_supply - $volts : $volts}]
    lappend drops $drop
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop "$inst at $x $y"]
    }
  }
  close $file
  set drops [lsort -real $drops]
  set count [llength $drops]
  puts "ir: $net over $count cell pins: median [percent [lindex $drops [expr {$count / 2}]]],\
    99% [percent [lindex $drops [expr {$count * 99 / 100}]]], 99.9% [percent [lindex $drops [expr {$count * 999 / 1000}]]],\
    worst [percent [lindex $worst 0]] ([lindex $worst 1]), budget $ir_budget_pct%"
}
