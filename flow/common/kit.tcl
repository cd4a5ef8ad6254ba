# Kit loading

# Return the files of the kit copy that match a pattern, and stop if there are none
proc kit_files {pattern} {
  set files [lsort [glob -nocomplain -directory $::env(KIT) {*}$pattern]]
  set files [lsearch -all -inline -not -glob $files *FAKE*]
  if {[llength $files] == 0} {
    error "kit: nothing matches $pattern under $::env(KIT)"
  }
  return $files
}

# Read the technology, cell and macro layouts
proc read_kit_lef {} {
  foreach lef [kit_files lef/asap7_tech_*.lef] {
    read_lef $lef
  }
  foreach vt {R L} {
    read_lef [kit_files lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  foreach macro $::kit_macros {
    read_lef [kit_files lef/$macro.lef]
  }
}

# Read the layouts and the timing views of one corner (SS, TT or FF)
proc read_kit {{corner SS}} {
  read_kit_lef

  # Read the cells first, because the first library sets the time unit (ps)
  foreach vt {RVT LVT} {
    foreach lib [kit_files lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
  foreach macro $::kit_macros {
    read_liberty [kit_files lib/NLDM/$macro.lib]
  }
}

# Set the platform's wire values and bar the cells that synthesis bars too.
# Scan flops stay free, so that repair can size the swapped SDFH cells.
proc kit_wires_and_dont_use {} {
  source $::env(KIT)/setRC.tcl
  set_dont_use [kit_dont_use]
}

proc kit_dont_use {} {
  set patterns {}
  set file [open $::env(KIT_DONT_USE)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && $line ne "SDF*"} {
      lappend patterns $line
    }
  }
  close $file
  return $patterns
}

# Repair hold with the kit's delay cells free. The platform bars every xp
# cell, the HBxp67 delay cells among them, and the repair then strings two
# to five BUFx2 at an endpoint where one delay cell gives the same delay.
# A level may name fewer of them. A delay cell on a long wire can break its
# 320 ps slew limit at SS once the wires are routed, so one whose edge
# already comes within a fifth of that limit is swapped for a buffer, and
# the repair runs again without them.
set kit_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set kit_delay_cell_slew 256.0
set kit_delay_cell_swap BUFx2_ASAP7_75t_R

proc repair_hold {margin {names {}}} {
  if {![llength $names]} {
    set names $::kit_delay_cells
  }
  set cells [get_lib_cells [lmap name $names {string cat */ $name}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells

  set swapped 0
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
    if {[get_property [get_pins [get_full_name $inst]/Y] slew_max] > $::kit_delay_cell_slew} {
      replace_cell $inst $::kit_delay_cell_swap
      incr swapped
    }
  }
  puts "repair_hold: $swapped delay cells with slow edges swapped for $::kit_delay_cell_swap"
  if {$swapped} {
    repair_timing -hold -hold_margin $margin
  }
}

set kit_macros {fakeregfile_128x64}
set kit_site   asap7sc7p5t
set kit_tap    TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low  {TIELOx1_ASAP7_75t_R L}

# Open a saved stage for timing: slow corner, constraints, wires and layers
proc open_timed_stage {odb sdc signal_layers clock_layers} {
  read_kit SS
  read_db $odb
  read_sdc $sdc
  kit_wires_and_dont_use
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Print setup slack and the cell count of the placed design, in ns and um2
proc report_placed {stage} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getArea]) / ($micron * $micron)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
  set worst [expr {[worst_slack -max] / 1000.0}]
  puts [format "$stage: worst setup slack %.3f ns, WNS %.3f ns, TNS %.3f ns (SS, placement parasitics)" \
    $worst [expr {min(0, $worst)}] [expr {[total_negative_slack -max] / 1000.0}]]
  puts [format "$stage: %d instances, cells %.1f um2, utilization %.1f%%" \
    $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

# Close the rows whose names match a pattern to placement, all but the
# cells fixed in them. Movable cells there are left to legalization, which
# takes them out: the port buffers of the other south pins start at their
# pins, in these rows.
proc block_free_row_stretches {pattern} {
  set block [ord::get_db_block]
  set rows [lmap row [$block getRows] {expr {[string match $pattern [$row getName]] ? $row : [continue]}}]
  if {![llength $rows]} {
    return 0
  }
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set count 0
  foreach row $rows {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$inst isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
          && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
        lappend spans [list [$cell xMin] [$cell xMax]]
      }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $left [$box yMax]
        incr count
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  return $count
}
