# Top back-end procedures

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/top/settings.tcl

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

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells [concat $filler_cells $kit_tap]

# Source the layout tool's own hook for this point, where it has one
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

# Read the cells, the register file and the bank's view of each corner into
# a timing corner of its own
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set view [dict get $::corner_views $corner]
    foreach vt {RVT LVT} {
      foreach pattern $::cell_libraries {
        read_liberty -corner $corner [kit_files lib/NLDM/[format $pattern $vt $view]]
      }
    }
    foreach macro $::kit_macros {
      read_liberty -corner $corner [kit_files lib/NLDM/$macro.lib]
    }
    set bank_view [file join $::env(BANK_VIEWS) ${::bank_master}_$view.lib]
    if {![file exists $bank_view]} {
      error "backend: no bank timing view $bank_view"
    }
    read_liberty -corner $corner $bank_view
  }
}

# Open a saved stage with its constraints and routing layers. Once the tree
# stands, the constraints take their port reference from the registers'
# mean clock arrival as they read it, so a stage with extracted wires reads
# them first, as sign-off does.
proc load_stage {stage corners {spef ""}} {
  read_corners $corners
  read_lef $::env(BANK_LEF)
  read_db [file join $::out $stage.odb]
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc $::env(TOP_SDC)
  free_test_ports
  kit_wires_and_dont_use

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Leave scan_en and test_mode free, so that repair sees the shift paths too.
# Each sign-off mode holds both constant, so no path from them is timed.
proc free_test_ports {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_false_path -from $test_ports
}

# Read the constraints again once the tree stands, so that port delays follow it
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  free_test_ports
  set_propagated_clock [all_clocks]
}

# Rising core clock arrival at each pin, midway between early and late: {pin arrival}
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

proc pin_arrival {corner iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [lindex [clock_arrivals $corner $pin] 1]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [list $::memory_master $::bank_master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the instances of one master
proc master_clock_pins {master} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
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

# Mean register clock arrival inside a bank at each corner, from the bank's
# own figures for its timing views
proc bank_insertion {corner} {
  set view [dict get $::corner_views $corner]
  set figures [file join $::env(BANK_REPORTS) views_$view.figures]
  set file [open $figures]
  set text [read $file]
  close $file
  if {![regexp -line "^${corner}_insertion_ps\\s+(\[0-9.\]+)" $text -> value]} {
    error "backend: no ${corner}_insertion_ps in $figures"
  }
  return $value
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

# Cells apart from fill, and the band's utilization (cells and taps over the
# rows, which lie in the band alone)
proc cell_figures {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set fill 0
  set rvt 0
  set lvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match FILLER* [$master getName]]} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + double([$master getArea]) / ($micron * $micron)}]
    switch -glob [$master getName] {
      *_R { incr rvt }
      *_L { incr lvt }
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / ($micron * $micron)}]
  }
  return [list \
    cells $cells fillers $fill rvt_cells $rvt lvt_cells $lvt \
    rvt_share_pct [format %.1f [expr {100.0 * $rvt / max(1, $cells)}]] \
    cell_area_um2 [format %.1f $area] \
    band_utilization_pct [format %.1f [expr {100.0 * $area / $rows}]]]
}

# Register clock arrival at each corner, with the memories' pins and each
# bank's pin beside it. A bank's offset is its pin arrival plus its own
# insertion delay, less the top registers' mean.
proc clock_figures {corners} {
  set figures {}
  set registers [register_clock_pins]
  foreach corner $corners {
    set arrivals [dict values [clock_arrivals $corner $registers]]
    if {![llength $arrivals]} {
      continue
    }
    lassign [spread $arrivals] low mean high
    lappend figures ${corner}_insertion_ps [format %.1f $mean]
    lappend figures ${corner}_register_arrival_ps [format "%.1f to %.1f" $low $high]
    lappend figures ${corner}_register_skew_ps [format %.1f [expr {$high - $low}]]
    set memory [dict values [clock_arrivals $corner [master_clock_pins $::memory_master]]]
    if {[llength $memory]} {
      lassign [spread $memory] low_memory - high_memory
      lappend figures ${corner}_memory_arrival_ps [format "%.1f to %.1f" $low_memory $high_memory]
    }
    set insertion [bank_insertion $corner]
    set offsets {}
    foreach {pin arrival} [clock_arrivals $corner [master_clock_pins $::bank_master]] {
      lappend offsets [format %+.1f [expr {$arrival + $insertion - $mean}]]
    }
    lappend figures ${corner}_bank_offset_ps [join $offsets " "]
  }
  return $figures
}

# Worst slew at register, clock gate, memory and bank clock pins, in ps, at
# one corner or over all loaded corners
proc clock_slew_ps {{corner ""}} {
  set pins [concat [register_clock_pins] [master_clock_pins $::memory_master] \
    [master_clock_pins $::bank_master]]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    lappend pins [get_pins [get_full_name $gate]/CLK]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    if {$corner eq ""} {
      set slew [get_property $pin slew_max]
    } else {
      with_output_to_variable text {report_slews -scenes $corner $pin}
      set slew 0.0
      foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock slew: worst %.1f ps at %s%s" $worst $worst_pin \
    [expr {$corner eq "" ? "" : " ($corner)"}]]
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

# Print and write a stage's figures, with the worst paths of each corner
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

  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
      > [file join $::reports $stage.$corner.setup.rpt]
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 \
      > [file join $::reports $stage.$corner.hold.rpt]
  }
}

# Put a buffer back between each input port and the logic it drives, where
# neither a buffer nor a delay cell stands there. Setup
# repair removes buffers, and a port whose buffer came from an earlier
# repair rather than from the port buffering lost it (apb_pwdata[16] and
# [21] in one build), which leaves the port without the buffer that every
# digital port needs.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        lappend bare [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $bare]} {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $bare -buffer_name port_rebuffer -net_name port_rebuffer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    incr count
  }
  puts "ports: $count input ports given their buffer back"
  return $count
}

# Input ports whose nets reach a load at least a given length (um) from the
# pin, with the port buffers on those nets, clock ports aside
proc far_port_nets_and_buffers {length} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set nets {}
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set net_buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_box [$inst getBBox]
      set far [expr {max($far, abs(([$inst_box xMin] + [$inst_box xMax]) / 2 - $pin_x) +
                              abs(([$inst_box yMin] + [$inst_box yMax]) / 2 - $pin_y))}]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend net_buffers [get_cells [$inst getName]]
      }
    }
    if {$far >= $length * $micron} {
      lappend nets [get_nets [$net getName]]
      lappend buffers {*}$net_buffers
    }
  }
  return [list $nets $buffers]
}

# Repair hold behind the buffers of ports with long wires. Such a port keeps
# its buffer as its one load, and the delay cells stand after it. The top's
# Liberty view takes a port's wire as one load, so it reads the south pins'
# hold (pins 120 um or more from the band) about 5 ps better than flat
# timing at SS. Where the wire ended at a delay cell, whose delay changes
# most with its input edge, that reached 11.3 ps at hdr_data[27], over the
# hand-off's limit of 10 ps. Ports beside the band read the same in both.
set port_hold_length 50
proc repair_hold_behind_ports {margin {names {}}} {
  buffer_bare_ports
  lassign [far_port_nets_and_buffers $::port_hold_length] nets buffers
  set_dont_touch $nets
  set_dont_touch $buffers
  repair_hold $margin $names
  unset_dont_touch $nets
  unset_dont_touch $buffers
  puts "hold: [llength $nets] port nets over $::port_hold_length um and [llength $buffers] port buffers left as they were"
}

proc save_stage {stage} {
  write_db [file join $::out $stage.odb]
  puts "Saved $stage after [expr {[clock seconds] - $::stage_start}] s"
}
