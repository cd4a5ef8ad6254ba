# Top views and saved stages

# Read the kit at the slow corner, the bank's abstract and its slow timing
# view. Before the bank has a timing view the banks are black boxes, and a
# stage that times the top stops unless BANK_LIB_REQUIRED is 0.
proc read_top_views {} {
  read_kit SS
  read_lef $::env(BANK_LEF)
  if {[file exists $::env(BANK_LIB)]} {
    read_liberty $::env(BANK_LIB)
  } elseif {$::env(BANK_LIB_REQUIRED)} {
    error "open: no bank timing view $::env(BANK_LIB)"
  } else {
    puts "open: no bank timing view yet, so paths into and out of the banks are not timed"
  }
  kit_wires_and_dont_use

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open a saved stage with its constraints and routing layers
proc open_top_stage {stage} {
  read_top_views
  read_db $::env(OUT)/$stage.odb
  read_sdc $::env(TOP_SDC)
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Print setup slack, cells and the band's utilization (cells and taps over
# the rows, which lie in the band alone)
proc report_top_placed {stage} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cells
      set area [expr {$area + double([$master getArea]) / ($micron * $micron)}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / ($micron * $micron)}]
  }
  set worst [expr {[worst_slack -max] / 1000.0}]
  puts [format "$stage: WNS %.3f ns, TNS %.3f ns, worst setup slack %.3f ns (SS, placement parasitics)" \
    [expr {min(0, $worst)}] [expr {[total_negative_slack -max] / 1000.0}] $worst]
  puts [format "$stage: %d cells, %.1f um2, band utilization %.1f%% of %.1f um2 of rows" \
    $cells $area [expr {100.0 * $area / $rows}] $rows]
}

# Put every cell on the nets of a strip's ports into the strip. A strip
# keeps other cells out, so left free the port cells of the east stage
# piled against its inner edge, and each bit crossed that edge three times.
proc join_port_cells {} {
  set block [ord::get_db_block]
  dict for {side pattern} $::passthrough_ports {
    set region [$block findRegion passthrough_$side]
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [$inst getRegion] eq "NULL"} {
          $region addInst $inst
          incr count
        }
      }
    }
    puts "open: $count cells on the $pattern nets held in the $side strip"
  }
}

# Stand the buffer of each listed input port in the rows under the south
# banks, beside its pin, first row first, and fix it there. It gets the
# drive for the wire north over the bank, where a BUFx2 gave edges of
# 290 ps at SS. The stretch around
# the clock pin stays free for the clock's own buffer.
proc place_pin_buffers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    if {[string match *_pin [$row getName]]} {
      lappend rows [list [[$row getBBox] yMin] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
  set clock_box [[$block findBTerm core_clk] getBBox]
  set clearance [expr {round($::pin_buffer_clearance * $micron)}]
  set taken {}
  foreach row $rows {
    set spans {}
    lappend spans [list [expr {[$clock_box xMin] - $clearance}] [expr {[$clock_box xMax] + $clearance}]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && [$box yMin] == [[$row getBBox] yMin]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    lappend taken $spans
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set listed 0
    foreach pattern $::pin_buffer_ports {
      if {[string match $pattern [$bterm getName]]} {
        set listed 1
      }
    }
    if {!$listed || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}] NULL]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      error "place: [$bterm getName] drives [llength $loads] cells, not one port buffer"
    }
    set buffer [lindex $loads 0]
    $buffer swapMaster [[ord::get_db] findMaster $::pin_buffer_master]
    set width [[$buffer getMaster] getWidth]
    set pin [$bterm getBBox]
    set want [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set placed 0
    for {set shift 0} {$shift < 200 && !$placed} {incr shift} {
      foreach sign {1 -1} {
        set x [expr {(($want + $sign * $shift * $site_width) / $site_width) * $site_width}]
        for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
          set row [lindex $rows $index]
          set box [$row getBBox]
          if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
          }
          set free 1
          foreach span [lindex $taken $index] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x [$box yMin]
            $buffer setPlacementStatus FIRM
            set spans [lindex $taken $index]
            lappend spans [list $x [expr {$x + $width}]]
            lset taken $index $spans
            set placed 1
          }
        }
        if {$placed} {
          break
        }
      }
    }
    if {!$placed} {
      error "place: no room beside [$bterm getName] for its buffer"
    }
    incr count
  }
  block_free_row_stretches *_pin
  puts "place: $count input buffers stand beside their pins under the south banks"
}
