# How long the routed bank keeps its results after its mean register clock,
# against the minimum output delay that its constraints promise the top.
# One corner a session: the bank alone, with its routed parasitics and its
# functional-mode constraints.

set corner $env(CORNER)

proc fail {text} {
  puts "FAIL result_hold: $::corner: $text"
  exit 1
}

foreach path [concat $env(LIBS) [list $env(NETLIST) $env(SPEF) $env(SDC)]] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# The promise is the minimum output delay on the result ports, as the bank's
# constraints write it
set file [open $env(SDC)]
set text [read $file]
close $file
if {![regexp {set_output_delay \{\*\}\$core -min (-?[0-9.]+) \$result_ports} $text -> min_delay]} {
  fail "no minimum output delay on the result ports in $env(SDC)"
}
set promise [expr {-$min_delay}]

foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design fis_bank
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set ports [get_ports -quiet {rsp_valid rsp_verdict* rsp_exp_valid rsp_exp_data* init_done}]
if {[llength $ports] == 0} {
  fail "no result ports found"
}
set worst {}
set worst_port {}
set timed 0
foreach port $ports {
  set slack [get_property $port slack_min]
  if {$slack eq "" || abs($slack) > 1e20} continue
  incr timed
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_port [get_full_name $port]
  }
}
if {$timed != [llength $ports]} {
  fail "[expr {[llength $ports] - $timed}] of [llength $ports] result ports have no hold check"
}

# The hold check counts the hold uncertainty on top of the promise, so the
# results stay at least promise + slack after the mean clock
puts [format "result_hold: %s: %d result ports, worst hold slack %.1f ps at %s" \
  $corner $timed $worst $worst_port]
puts [format "result_hold: %s: the bank keeps its results at least %.1f ps after its mean register clock, and promises %.1f ps" \
  $corner [expr {$promise + $worst}] $promise]
report_checks -path_delay min -to [get_ports $worst_port] -format full_clock_expanded -digits 1
exit 0
