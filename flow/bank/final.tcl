# Bank final database

source $::env(ROOT)/flow/bank/backend.tcl

set corners {slow typical fast}
set clock_tree_built 1

# Read the routed parasitics into every corner. The wires are those of the
# route stage, and extracting again here would drop the router's patches.
# The copy is dated now, since make judges this stage by its outputs' dates.
set spef [file join $out 10_final.spef]
file copy -force [file join $out 9_route.spef] $spef
file mtime $spef [clock seconds]
load_stage [file join $out 9_route.odb] $corners "" $spef
report_stage 10_final_lvt $corners

# Worst setup slack over an instance's outputs, in ps
proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# Change a list of {instance master} pairs, and return the pairs that undo it
proc swap_masters {pairs} {
  set undo {}
  foreach {inst master} $pairs {
    lappend undo $inst [get_property $inst ref_name]
    replace_cell $inst $master
  }
  return $undo
}

# Swap LVT cells back to RVT wherever setup keeps its margin. The two
# flavours share their layout apart from the implant, so the routed wires
# stay as they are. Cells are tried in batches from the most slack down, and
# a batch that costs too much is split until its parts pass or fail alone.
# Cells with little slack of their own are not tried, and the number of
# trials is bounded, to keep the stage short. The margin is kept for the
# difference between this timing and sign-off's fresh extraction.
set vt_margin 25
set vt_least_slack 40
set vt_trials 600
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set floor [expr {min([setup_slack], $vt_margin)}]
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regsub {_L$} $master _R twin] && [get_lib_cells -quiet */$twin] ne ""} {
    set slack [output_slack $inst]
    if {$slack > $vt_least_slack} {
      lappend candidates [list $slack $inst $twin]
    }
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "Vt recovery: [llength $candidates] LVT cells, setup floor $floor ps"

remove_fillers
set swapped 0
set trials 0
set queue [list $candidates]
while {[llength $queue] && $trials < $vt_trials} {
  incr trials
  set batch [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set pairs {}
  foreach item $batch {
    lappend pairs [lindex $item 1] [lindex $item 2]
  }
  set undo [swap_masters $pairs]
  if {[setup_slack] >= $floor
      && [sta::max_slew_violation_count] <= $slew_violations
      && [sta::max_capacitance_violation_count] <= $cap_violations} {
    incr swapped [llength $batch]
    continue
  }
  swap_masters $undo
  if {[llength $batch] > 1} {
    set half [expr {[llength $batch] / 2}]
    set queue [linsert $queue 0 [lrange $batch 0 $half-1] [lrange $batch $half end]]
  }
}
puts "Vt recovery: $swapped cells back to RVT in $trials trials"

# Fill the rows again, with fillers of the flavour beside them
filler_placement $filler_cells
global_connect
check_placement -verbose

report_stage 10_final $corners [list lvt_swapped_to_rvt $swapped wire_length_um [routed_wire_um]]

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
