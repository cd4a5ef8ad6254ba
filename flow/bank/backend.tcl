# Bank back-end procedures

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set stage_start [clock seconds]
set out $::env(OUT)
set reports [file join $out reports]
file mkdir $reports

# Kit corner of each timing corner, and the cell libraries of one flavour and corner
set corner_views {slow SS typical TT fast FF}
set cell_libraries {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}

# Filler cells of both flavours, and every cell that carries no logic
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells [concat $filler_cells $kit_tap]

# Source the flow tool's own hook for this point, where it has one
proc hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook: $name"
    uplevel #0 [list source $file]
  }
}

# Read the cells and the macro of each corner into a timing corner of its own.
# The files are named one by one, because the kit holds two SIMPLE views at FF.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set view [dict get $::corner_views $corner]
    foreach vt {RVT LVT} {
      foreach pattern $::cell_libraries {
        read_liberty -corner $corner [kit_files lib/NLDM/[format $pattern $vt $view]]
      }
    }

    # The macro has a typical view alone, which serves every corner
    foreach macro $::kit_macros {
      read_liberty -corner $corner [kit_files lib/NLDM/$macro.lib]
    }
  }
}

# Open a saved stage with its constraints, after its extracted wires where
# given, since the port reference follows the clock arrivals that the
# constraints read
proc load_stage {odb corners {sdc ""} {spef ""}} {
  read_corners $corners
  read_db $odb
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  if {$sdc eq ""} {
    set sdc $::env(BANK_SDC)
  }
  read_sdc $sdc
  free_test_ports
  kit_wires_and_dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Leave scan_en and test_mode free, so that repair sees the shift paths too
# and the views time the scan ports. Each sign-off mode holds both constant,
# so no path from them is timed here either: their hold would cost a
# buffer at every scan flop for a check that no mode makes.
proc free_test_ports {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_false_path -from $test_ports
}

# Read the constraints again once the tree stands, so that port delays follow it
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(BANK_SDC)
  free_test_ports
  set_propagated_clock [all_clocks]
}

proc set_layers {} {
  set_routing_layers \
    -signal [join $::signal_layers -] \
    -clock [join $::clock_layers -]
}

# Rising clock arrival at each pin, midway between early and late: {pin arrival}
proc clock_arrivals {corner pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Masters of the macros, from their LEF class
proc macro_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc register_clock_pins {} {
  set macros [macro_masters]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach master [macro_masters] {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Slack figures of one corner: setup and hold, worst and total, in ns
proc slack_figures {corner} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend figures ${name}_wns_ns [format %.3f [expr {min(0.0, $worst) / 1000.0}]]
    lappend figures ${name}_tns_ns [format %.3f [expr {$total / 1000.0}]]
    lappend figures ${name}_worst_ns [format %.3f [expr {$worst / 1000.0}]]
  }
  return $figures
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set fill 0
  set rvt 0
  set lvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getArea]) / ($micron * $micron)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master isFiller] || [string match FILLER* [$master getName]]} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    switch -glob [$master getName] {
      *_R { incr rvt }
      *_L { incr lvt }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
  return [list \
    cells $cells fillers $fill rvt_cells $rvt lvt_cells $lvt \
    rvt_share_pct [format %.1f [expr {100.0 * $rvt / max(1, $cells)}]] \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]]
}

# Register clock arrival at each corner: insertion delay and spread, with the macros beside
proc clock_figures {corners} {
  set figures {}
  set registers [register_clock_pins]
  set macros [macro_clock_pins]
  foreach corner $corners {
    set arrivals [dict values [clock_arrivals $corner $registers]]
    if {![llength $arrivals]} {
      continue
    }
    lassign [spread $arrivals] low mean high
    lappend figures ${corner}_insertion_ps [format %.1f $mean]
    lappend figures ${corner}_register_arrival_ps [format "%.1f to %.1f" $low $high]
    lappend figures ${corner}_register_skew_ps [format %.1f [expr {$high - $low}]]
    set macro_arrivals [dict values [clock_arrivals $corner $macros]]
    if {[llength $macro_arrivals]} {
      lassign [spread $macro_arrivals] low_macro mean_macro high_macro
      lappend figures ${corner}_macro_arrival_ps [format "%.1f to %.1f" $low_macro $high_macro]
    }
  }
  return $figures
}

# Worst slew at register, clock gate and macro clock pins, in ps; meant for
# a session with one corner, as sign-off reads it
proc clock_slew_ps {} {
  set pins [concat [register_clock_pins] [macro_clock_pins]]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    lappend pins [get_pins [get_full_name $gate]/CLK]
  }
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [format %.1f $worst]
}

# Drawn wire of the signal and clock nets, in um
proc routed_wire_um {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return [format %.0f [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# Total of a wire length report by layer, in um
proc reported_wire_um {report} {
  set file [open $report]
  set total 0.0
  foreach {line length} [regexp -all -inline -line {^M[0-9]+\s+([0-9.]+)\s*um} [read $file]] {
    set total [expr {$total + $length}]
  }
  close $file
  return [format %.0f $total]
}

# Print and write a stage's figures
proc report_stage {stage corners {extra {}}} {
  set figures [list stage $stage]
  foreach corner $corners {
    foreach {name value} [slack_figures $corner] {
      lappend figures ${corner}_$name $value
    }
  }
  lappend figures {*}[cell_figures]
  lappend figures slew_violations [sta::max_slew_violation_count]
  lappend figures capacitance_violations [sta::max_capacitance_violation_count]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend figures {*}[clock_figures $corners]
  }
  lappend figures {*}$extra
  lappend figures runtime_s [expr {[clock seconds] - $::stage_start}]

  set file [open [file join $::reports $stage.figures] w]
  puts "Figures of $stage"
  foreach {name value} $figures {
    puts [format "  %-28s %s" $name $value]
    puts $file [format "%-28s %s" $name $value]
  }
  close $file

  # Keep the worst paths of each corner for reading
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
      > [file join $::reports $stage.$corner.setup.rpt]
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 \
      > [file join $::reports $stage.$corner.hold.rpt]
  }
}

proc save_stage {stage} {
  write_db [file join $::out $stage.odb]
  puts "Saved $stage after [expr {[clock seconds] - $::stage_start}] s"
}
