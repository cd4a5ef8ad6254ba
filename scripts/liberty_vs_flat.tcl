# Boundary slacks, flat or with a level as its Liberty view

set corner $env(CORNER)
set session $env(SESSION)
set grade $env(GRADE)
set start [clock seconds]

proc progress {text} {
  puts "liberty_flat: [expr {[clock seconds] - $::start}] s, $::corner $::session at $::grade, $text"
  flush stdout
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL liberty_flat: missing $path"
    exit 1
  }
}

proc finite {value} {
  expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}
}

# Worst setup and hold slack of the paths through a pin, or - where none is timed
proc pin_slacks {pin} {
  set result {}
  foreach check {max min} {
    set worst ""
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${check}_$edge]
      if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend result [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
  }
  return $result
}

# A port that nothing reads or drives gets a slack of its own delay in the
# timer, so it counts as untimed
proc port_slacks {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    return {- -}
  }
  return [pin_slacks $port]
}

# Leaf pins that every path through a bank's pin reaches next: the loads
# inside the bank for an input, the loads and ports outside it for an output
proc boundary_loads {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets $name]
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  set loads {}
  foreach net [get_nets -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] eq $name} continue
      if {[get_property $other is_hierarchical]} {
        lappend loads {*}[boundary_loads $other]
      } elseif {[get_property $other direction] eq "input"} {
        lappend loads $other
      }
    }
    lappend loads {*}[get_ports -quiet -of_objects $net]
  }
  return $loads
}

# Worst setup and hold slack over a set of pins
proc worst_slacks {pins} {
  set result {- -}
  foreach pin $pins {
    set result [lmap worst $result slack [pin_slacks $pin] {
      expr {$slack eq "-" || ($worst ne "-" && $worst <= $slack) ? $worst : $slack}
    }]
  }
  return $result
}

# Read the corner's cells and the session's views
progress "reading Liberty"
foreach lib $env(LIBS) {
  need_file $lib
  read_liberty $lib
}
if {$session eq "bank"} {
  need_file $env(BANK_LIB)
  read_liberty $env(BANK_LIB)
} elseif {$session eq "top"} {
  need_file $env(TOP_LIB)
  read_liberty $env(TOP_LIB)
}

# Link the netlists. The top's view stands alone in a frame with its ports.
need_file $env(TOP_NETLIST)
set work [file dirname $env(OUT)]
file mkdir $work
if {$session eq "top"} {
  set ports {}
  set declarations {}
  set file [open $env(TOP_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations [string trim $line]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    puts "FAIL liberty_flat: no port declarations in $env(TOP_NETLIST)"
    exit 1
  }
  set frame [file join $work fis_slice_frame.v]
  set file [open $frame w]
  puts $file "module fis_slice_frame ([join $ports {, }]);"
  foreach line $declarations {
    puts $file "  $line"
  }
  puts $file "  fis_slice u_top ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $frame
  link_design fis_slice_frame
} else {
  progress "reading $env(TOP_NETLIST)"
  read_verilog $env(TOP_NETLIST)
  if {$session eq "flat"} {
    need_file $env(BANK_NETLIST)
    progress "reading $env(BANK_NETLIST)"
    read_verilog $env(BANK_NETLIST)
  }
  link_design fis_slice
}

# Annotate the parasitics of every routed netlist that the session holds
set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == fis_bank" *] {get_full_name $cell}]]
if {$session ne "top"} {
  if {[llength $banks] != 4} {
    puts "FAIL liberty_flat: [llength $banks] fis_bank instances found, 4 expected"
    exit 1
  }
  if {$session eq "flat"} {
    need_file $env(BANK_SPEF)
    foreach bank $banks {
      progress "parasitics of $bank"
      read_spef -path $bank $env(BANK_SPEF)
    }
  }
  need_file $env(TOP_SPEF)
  progress "parasitics of the top"
  read_spef $env(TOP_SPEF)

  # The timer takes a net that crosses a bank's edge from the top's side
  # alone, so each such net is read once more with both sides joined
  if {$session eq "flat"} {
    need_file $env(BOUNDARY_SPEF)
    progress "parasitics across the banks' edges"
    read_spef $env(BOUNDARY_SPEF)
  }
}

# Constrain with the top's SDC, with every port delay counted from its clock's
# edge at the port. The mean register arrival that the SDC takes as reference
# differs between a flat session and one with views, so it is left out here.
need_file $env(SDC)
set file [open $env(SDC)]
set text [read $file]
close $file
set text [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock \1]}]
set sdc [file join $work [file rootname [file tail $env(OUT)]].sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock reconvergence pessimism removal is off in every session. With it on,
# the timer's slack at a pin upstream of the endpoints missed its own path
# report by up to 35 ps at the banks' req_valid and core_rst_n inputs in flat
# timing (the pin read better than every path through it), while a bank view
# session, whose pin is the endpoint, matched the path. With it off the two
# agree, and both sessions give up the same credit: the clock path common to
# a boundary path's launch and capture lies in the top's tree in each.
set ::sta_crpr_enabled 0
if {$::sta_crpr_enabled != 0} {
  puts "FAIL liberty_flat: clock reconvergence pessimism removal could not be turned off"
  exit 1
}

# Show how many drivers have no parasitics
if {$session ne "top"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL liberty_flat: the annotation report could not be read"
    exit 1
  }
  puts "liberty_flat: $unannotated drivers without parasitics"
}

# Write each boundary pin's worst setup and hold slack in ps
progress "timing"
report_checks -path_delay max -digits 1 -format end > /dev/null
set table [open $env(OUT).tmp w]
puts $table "# $corner $session at $grade: object direction setup_ps hold_ps"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk apb_pclk}} continue
  set slacks [port_slacks $port]
  puts $table "$name [get_property $port direction] [join $slacks { }]"
  if {$slacks ne {- -}} { incr timed }
}
foreach bank $banks {
  progress "pins of $bank"
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[string match */core_clk $name]} continue
    set slacks [expr {$session eq "flat" ? [worst_slacks [boundary_loads $pin]] : [pin_slacks $pin]}]
    puts $table "$name [get_property $pin direction] [join $slacks { }]"
    if {$slacks ne {- -}} { incr timed }
  }
}
close $table
file rename -force $env(OUT).tmp $env(OUT)
puts "liberty_flat: $timed boundary objects timed, table $env(OUT)"
puts "liberty_flat: worst setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
exit 0
