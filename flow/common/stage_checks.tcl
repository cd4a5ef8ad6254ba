# Stage database checks

set failed 0
set passed 0

proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failed
}

proc pass {check message} {
  puts "pass $check: $message"
  incr ::passed
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Wrap the object lookups so that the SDC's own calls are recorded. A list
# of patterns is tried one pattern at a time, because a lookup returns the
# matches of the others and only warns about the one that matches nothing.
namespace eval lookup {
  variable commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  variable misses {}
}

proc lookup::check {command words found} {
  variable misses
  set flags {}
  set patterns {}
  set of_objects 0
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -hsc -of_objects}} {
      lappend flags $word [lindex $words [incr i]]
      set of_objects [expr {$of_objects || $word eq "-of_objects"}]
    } elseif {$word in {-quiet -regexp -nocase -hierarchical}} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $found]} {
    lappend misses [list $command $words]
    return
  }
  if {$of_objects} {
    return
  }
  foreach pattern $patterns {
    if {![llength [::lookup::$command {*}$flags -quiet [list $pattern]]]} {
      lappend misses [list $command $pattern]
    }
  }
}

proc lookup::wrap {} {
  variable commands
  foreach command $commands {
    rename ::$command ::lookup::$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::lookup::COMMAND {*}$args]
      if {[info level] == 1} {
        ::lookup::check COMMAND $args $found
      }
      return $found
    }]
  }
}

proc lookup::unwrap {} {
  variable commands
  foreach command $commands {
    rename ::$command {}
    rename ::lookup::$command ::$command
  }
}

# Line of the SDC that names a pattern, for the message
proc sdc_line {file text} {
  set number 0
  foreach line [split [read [set channel [open $file]]] \n] {
    incr number
    if {[string first $text $line] >= 0 && ![string match "#*" [string trim $line]]} {
      close $channel
      return "[file tail $file]:$number"
    }
  }
  close $channel
  return [file tail $file]
}

# Read the kit and the stage
if {[catch {
  foreach name {ROOT KIT ODB SDC} {
    if {![info exists ::env($name)]} {
      error "environment variable $name is not set"
    }
  }
  source $::env(ROOT)/flow/common/kit.tcl
  read_kit SS
  read_db $::env(ODB)
} message]} {
  fail read $message
  finish
}
puts "stage checks: $::env(ODB) with $::env(SDC)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Read the constraints with every lookup checked
lookup::wrap
set sdc_error [catch {read_sdc $::env(SDC)} message]
lookup::unwrap
if {$sdc_error} {
  fail sdc "reading $::env(SDC) stopped: $message"
} elseif {[llength $lookup::misses]} {
  foreach miss $lookup::misses {
    lassign $miss command pattern
    fail sdc "[sdc_line $::env(SDC) [lindex $pattern end]] $command $pattern matches nothing"
  }
} else {
  pass sdc "every object lookup of [file tail $::env(SDC)] matches"
}

# Look for unconstrained endpoints, unclocked registers and ports without delay
if {!$sdc_error} {
  set clean [with_output_to_variable text {check_setup -verbose}]
  set text [string trim $text]
  if {!$clean || $text ne ""} {
    fail constraints "check_setup finds gaps under [file tail $::env(SDC)]:"
    puts $text
  } else {
    pass constraints "every register input and output port is constrained, every register clocked"
  }
}

# Check each macro: placed inside the core, on the grids, apart and upright
set orientations {R0 R180 MX MY}
if {[info exists ::env(MACRO_ORIENTATIONS)]} {
  set orientations $::env(MACRO_ORIENTATIONS)
}
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED FIXED}} {
    lappend bad "$name is $status"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend bad "$name is turned [$inst getOrient]"
  }

  # Check that each signal pin is centred on a track of its own layer
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set layer ""
    foreach shape [[$iterm getMTerm] getMPins] {
      foreach geometry [$shape getGeometry] {
        set layer [$geometry getTechLayer]
      }
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![info exists tracks([$layer getName])]} {
      set grid_of_layer [$block findTrackGrid $layer]
      if {$grid_of_layer eq "NULL"} {
        lappend bad "$name/[[$iterm getMTerm] getName] on [$layer getName], which has no tracks"
        break
      }
      set tracks([$layer getName]) [dict create]
      foreach line [expr {$horizontal ? [$grid_of_layer getGridY] : [$grid_of_layer getGridX]}] {
        dict set tracks([$layer getName]) $line 1
      }
    }
    if {$horizontal} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists $tracks([$layer getName]) $centre]} {
      lappend bad "$name/[[$iterm getMTerm] getName] at [expr {double($centre) / $micron}] um is off the [$layer getName] tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $bad]} {
  foreach problem $bad {
    fail macros $problem
  }
} else {
  pass macros "[llength $macros] macros placed in the core, on the grid and the pin tracks, apart, in $orientations"
}

# Check that every supply pin is on VDD or VSS
set supply_nets {POWER VDD GROUND VSS}
set bad {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set want [dict get $supply_nets $type]
    if {$net eq "NULL"} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $want || [$net getSigType] ne $type} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $want"
    }
  }
}
if {[llength $bad]} {
  fail supplies "[llength $bad] of $pins supply pins off VDD or VSS, first: [join [lrange $bad 0 4] {; }]"
} else {
  pass supplies "$pins supply pins of [llength [$block getInsts]] instances on VDD and VSS"
}

# Check the grid of each supply net. Global placement leaves cells off the
# rails, so the grid is checked as at the floorplan and the cells by their pins above.
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail grid "no net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail grid "$net: $message"
  } else {
    pass grid "$net is in one piece"
  }
}

finish
