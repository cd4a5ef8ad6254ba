# Flat timing of the top with its banks

set corner $env(CORNER)
set mode $env(MODE)

# Runs of the functional mode are named by their speed grade
set run "$corner $mode"
if {[info exists env(GRADE)] && $env(GRADE) ne ""} {
  append run " at $env(GRADE)"
}
set failures {}
set start [clock seconds]

proc progress {text} {
  puts "flat: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

# Capture a report; with_output_to_variable misses what the reports print
proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL flat: missing $path"
    exit 1
  }
}

# Read the corner's Liberty
progress "$run, reading Liberty"
foreach lib $env(LIBS) {
  need_file $lib
  read_liberty $lib
}

# Link the top with the banks as hierarchy
foreach netlist [list $env(TOP_NETLIST) $env(BANK_NETLIST)] {
  need_file $netlist
  progress "reading $netlist"
  read_verilog $netlist
}
link_design fis_slice

# Annotate each bank instance, then the top
set banks [lsort [lmap cell [get_cells -filter "ref_name == fis_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  puts "FAIL flat: [llength $banks] fis_bank instances found, 4 expected"
  exit 1
}
need_file $env(BANK_SPEF)
foreach bank $banks {
  progress "parasitics of $bank"
  read_spef -path $bank $env(BANK_SPEF)
}
if {$env(TOP_SPEF) ne ""} {
  need_file $env(TOP_SPEF)
  progress "parasitics of the top"
  read_spef $env(TOP_SPEF)

  # The timer takes a net that crosses a bank's edge from the top's side
  # alone, so each such net is read once more with both sides joined
  need_file $env(BOUNDARY_SPEF)
  progress "parasitics across the banks' edges"
  read_spef $env(BOUNDARY_SPEF)
} else {
  lappend failures "the top has no parasitics yet, so its nets are unannotated and these figures are not flat timing"
}

# Constrain with the mode's SDC, with clocks propagated once the top has its tree
need_file $env(SDC)
progress "reading $env(SDC)"
set ::clock_tree_built $env(PROPAGATED)
read_sdc $env(SDC)
if {$env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
} else {
  lappend failures "the top has no clock tree yet, so every clock is ideal"
}

# Count driven nets without parasitics; a driver without a load is left out
progress "counting nets without parasitics"
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  lappend failures "the annotation report could not be read"
  set listed 0
}
set dangling 0
foreach line [split $annotation "\n"] {
  if {[string match "*partially*" $line]} break
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr dangling
  }
}
set unannotated [expr {$listed - $dangling}]
puts "flat: $unannotated nets without parasitics, of $listed drivers listed"
if {$unannotated > 0} {
  lappend failures "$unannotated nets without parasitics"
}

# Report setup and hold
progress "timing"
set report $env(REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set setup_ps [format %.1f [worst_slack -max]]
set hold_ps [format %.1f [worst_slack -min]]
set tns_ps [format %.1f [total_negative_slack -max]]
puts "flat: $run setup WNS $setup_ps ps, TNS $tns_ps ps, hold WNS $hold_ps ps"
puts "flat: paths in $report"
if {$setup_ps < 0} { lappend failures "setup slack $setup_ps ps" }
if {$hold_ps < 0} { lappend failures "hold slack $hold_ps ps" }

# Measure the boundary of each bank against its own port budgets: the earliest
# arrival at each input and the latest hold requirement at each output, both
# from the mean clock arrival at the bank's registers, as the bank's
# constraints count them
progress "boundary"
set register_clock_pins [all_registers -edge_triggered -clock_pins]
proc register_clock_mean {bank edge} {
  set total 0.0
  set count 0
  foreach pin $::register_clock_pins {
    if {![string match $bank/* [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$total / $count}]
}
set boundary [open [file rootname $report].boundary w]
puts $boundary "# bank port min_input_ps min_output_ps (from the mean register clock arrival)"
foreach bank $banks {
  set late_mean [register_clock_mean $bank max]
  set early_mean [register_clock_mean $bank min]
  if {$late_mean eq "" || $early_mean eq ""} {
    lappend failures "$bank has no register clock arrivals"
    continue
  }
  foreach pin [get_pins $bank/*] {
    set port [get_full_name $pin]
    set name [string range $port [string length $bank/] end]
    if {$name in {core_clk VDD VSS}} continue
    set direction [get_property $pin direction]
    set values {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $port]] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
      if {![string match $bank/* [get_full_name $leaf]]} continue
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_min_$edge]
        set slack [get_property $leaf slack_min_$edge]
        if {$arrival eq "" || $slack eq "" || abs($slack) > 1e20 || abs($arrival) > 1e20} continue
        if {$direction eq "input"} {
          lappend values [expr {$arrival - $late_mean}]
        } else {
          lappend values [expr {$early_mean - ($arrival - $slack)}]
        }
      }
    }
    if {![llength $values]} continue
    set value [tcl::mathfunc::min {*}$values]
    if {$direction eq "input"} {
      puts $boundary [format "%s %s %.1f -" $bank $name $value]
    } else {
      puts $boundary [format "%s %s - %.1f" $bank $name $value]
    }
  }
}
close $boundary
puts "flat: boundary figures in [file rootname $report].boundary"

# Check clock-path slew where the constraints set a limit on it
if {$env(CLOCK_SLEW_LIMIT)} {
  set slews [captured report_check_types -max_slew -violators]
  puts $slews
  if {[regexp {\S} $slews]} { lappend failures "slew over its limit" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL flat: $run: $failure" }
  exit 1
}
puts "pass flat: $run"
exit 0
