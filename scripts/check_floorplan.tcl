# Floorplan and scan check

# Runs in openroad on one DEF of a level, against that level's flow settings:
#   SETTINGS=flow/bank/settings.tcl STAGE=placed DEF=... LIMITS=signoff/fis_bank.limits.toml
#   openroad -exit scripts/check_floorplan.tcl
# The settings name the checks that apply at each stage in floorplan_checks.
# At the top, BANK_LEF names the bank's abstract, which is read with the kit.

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

# Read everything first; anything missing is a failure of its own
if {[catch {
  foreach name {ROOT KIT SETTINGS STAGE DEF LIMITS} {
    if {![info exists ::env($name)]} {
      error "environment variable $name is not set"
    }
  }
  source $::env(ROOT)/flow/common/kit.tcl
  source $::env(ROOT)/flow/common/floorplan.tcl
  source $::env(SETTINGS)
  read_kit_lef
  if {[info exists ::env(BANK_LEF)]} {
    read_lef $::env(BANK_LEF)
  }
  read_def $::env(DEF)
  set limits [read [open $::env(LIMITS)]]
} message]} {
  fail read $message
  finish
}
puts "check: $::env(DEF) at stage $::env(STAGE)"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Whether two boxes {xmin ymin xmax ymax} overlap
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Standard cells (taps aside) and macros over the core
proc check_utilization {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tap $master]} {
      set area [expr {$area + double([$master getArea]) / ($micron * $micron)}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
  set value [expr {$area / $core_area}]
  set text [format "%.2f%% of %.1f um2, target %.1f%% +/- %.1f" [expr {100 * $value}] $core_area \
    [expr {100 * $::utilization}] [expr {100 * $::utilization_tolerance}]]
  if {abs($value - $::utilization) > $::utilization_tolerance} {
    fail utilization $text
  } else {
    pass utilization $text
  }
}

# No standard cell within the halo of a macro
proc check_keepouts {} {
  set halo [dbu $::macro_halo]
  set boxes {}
  foreach macro [macros] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  }
  set bad {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $boxes {
      if {[overlaps $box $keepout]} {
        lappend bad [$inst getName]
        break
      }
    }
  }
  if {[llength $bad]} {
    fail keepouts "[llength $bad] cells within $::macro_halo um of a macro, first [lindex $bad 0]"
  } else {
    pass keepouts "no cell within $::macro_halo um of [llength $boxes] macros"
  }
}

# Each macro in its way's orientation and on its way's side, facing the middle
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set roles [macro_roles $::macro_master $::macro_patterns]
  set bad {}
  dict for {name role} $roles {
    lassign $role way pair half
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$centre < $middle ? "west" : "east"}]
    if {[$inst getOrient] ne [dict get $::way_orientation $way] || $side ne [dict get $::way_side $way]} {
      lappend bad "$name [$inst getOrient] $side"
    }
    if {![$inst isFixed]} {
      lappend bad "$name not fixed"
    }
  }
  set count [llength [macros]]
  if {[dict size $roles] != $count} {
    lappend bad "[dict size $roles] of $count macros have a role"
  }
  if {[llength $bad]} {
    fail macros [join $bad "; "]
  } else {
    pass macros "$count macros in their way's orientation and side"
  }
}

# Every signal pin on the port edge and on a pin layer
proc check_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend bad "[$bterm getName] unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set edge ""
        if {[$box yMax] == [$die yMax]} { set edge north }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box xMax] == [$die xMax]} { set edge east }
        if {[$box xMin] == [$die xMin]} { set edge west }
        set layer [[$box getTechLayer] getName]
        if {$edge ne $::pin_edge || $layer ni $::pin_layers} {
          lappend bad "[$bterm getName] on $layer at the [expr {$edge eq "" ? "inside" : $edge}]"
        }
      }
    }
  }
  if {[llength $bad]} {
    fail pins "[llength $bad] of $count pins off the $::pin_edge edge or $::pin_layers, first [lindex $bad 0]"
  } else {
    pass pins "$count pins on the $::pin_edge edge on $::pin_layers"
  }
}

# Routing and supply layers of the settings and of the layout within the locked limits
proc check_layers {} {
  set tech [ord::get_db_tech]
  set bad {}
  foreach key {top_layer top_supply_layer} {
    if {![regexp "\n$key = \"(\[^\"\]+)\"" $::limits -> limit.$key]} {
      fail layers "no $key in the limits"
      return
    }
  }
  set top [[$tech findLayer ${limit.top_layer}] getRoutingLevel]
  set top_supply [[$tech findLayer ${limit.top_supply_layer}] getRoutingLevel]
  foreach layer [concat $::signal_layers $::clock_layers $::pin_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
      lappend bad "setting uses $layer"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
          lappend bad "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top}]
        if {$level > $limit} {
          lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[llength $bad]} {
    fail layers "above ${limit.top_layer} or ${limit.top_supply_layer}: [join [lrange $bad 0 4] {; }]"
  } else {
    pass layers "signals [join $::signal_layers -], clock [join $::clock_layers -], pins $::pin_layers, supplies up to ${limit.top_supply_layer}"
  }
}

# Every row at least the least width and holding a tap
proc check_rows {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[is_tap [$inst getMaster]]} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set bad {}
  set rows [$block getRows]
  foreach row $rows {
    set box [$row getBBox]
    if {[$box dx] < [dbu $::row_min_width]} {
      lappend bad "[$row getName] [um [$box dx]] um"
      continue
    }
    set found 0
    if {[dict exists $taps [$box yMin]]} {
      foreach span [dict get $taps [$box yMin]] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend bad "[$row getName] without tap"
    }
  }
  if {[llength $bad]} {
    fail rows "[llength $bad] rows short or without tap, first [lindex $bad 0]"
  } else {
    pass rows "[llength $rows] rows, each at least $::row_min_width um with a tap"
  }
}

# Next stage of a chain from a net: a scan input, or a scan output port,
# through any buffers and inverters that repair put in between. A top's
# scan output 117 um from its chain's end sits behind nine of them.
proc chain_next {net} {
  set queue [list $net]
  set found {}
  for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# Chains traced from scan_in[k] to scan_out[k], their count, lengths and ends
proc check_chains {} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
  }
  set bad {}
  set lengths {}
  set seen 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bad "no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        lappend bad "chain $chain splits or stops after $length flops at [$net getName]: $next"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          lappend bad "chain $chain ends on $item"
        }
        break
      }
      incr length
      set last $item
      if {$length > $scan_flops} {
        lappend bad "chain $chain loops"
        break
      }
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr seen $length
    if {$length > $::scan_max_length} {
      lappend bad "chain $chain has $length flops"
    }
    if {$last ne "" && [regexp -- $::scan_sync_first [$last getName]]} {
      lappend bad "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
  if {$seen != $scan_flops} {
    lappend bad "chains hold $seen of $scan_flops scan flops"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend bad "chains unbalanced: $lengths"
  }
  if {[llength $bad]} {
    fail chains [join $bad "; "]
  } else {
    pass chains "$::scan_chains chains of [join $lengths {, }] flops, at most $::scan_max_length"
  }
}

# Top: the banks and the band between their rows, read from the layout
proc bank_boxes {} {
  set block [ord::get_db_block]
  set boxes [dict create]
  dict for {name quadrant} $::bank_quadrants {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no bank $name"
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc band_span {} {
  set south {}
  set north {}
  dict for {name box} [bank_boxes] {
    if {[lindex [dict get $::bank_quadrants $name] 1] eq "south"} {
      lappend south [lindex $box 3]
    } else {
      lappend north [lindex $box 1]
    }
  }
  return [list [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north]]
}

# The stretch under the south channel, below the banks, that holds the clock
# pin's buffer: {x0 y0 x1 y1}
proc pin_rows_box {} {
  if {[info exists ::pin_rows_box]} {
    return $::pin_rows_box
  }
  set west {}
  set east {}
  set bottom {}
  dict for {name box} [bank_boxes] {
    lassign [dict get $::bank_quadrants $name] side row
    if {$row ne "south"} {
      continue
    }
    lappend bottom [lindex $box 1]
    if {$side eq "west"} {
      set west [lindex $box 2]
    } else {
      set east [lindex $box 0]
    }
  }
  set middle [expr {($west + $east) / 2}]
  set half [expr {[dbu $::pin_buffer_rows_width] / 2}]
  set x0 [expr {$middle - $half}]
  set x1 [expr {$middle + $half}]
  foreach bterm [pin_buffer_bterms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin] - [dbu $::pin_buffer_reach])}]
    set x1 [expr {max($x1, [$box xMax] + [dbu $::pin_buffer_reach])}]
  }
  set ::pin_rows_box [list $x0 0 $x1 [tcl::mathfunc::min {*}$bottom]]
  return $::pin_rows_box
}

# Ports whose buffers stand in the pin rows
proc pin_buffer_bterms {} {
  if {[info exists ::pin_buffer_bterms]} {
    return $::pin_buffer_bterms
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::pin_buffer_ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  set ::pin_buffer_bterms $found
  return $found
}

# A buffer whose input is one of those ports
proc pin_buffer {inst} {
  set input [$inst findITerm A]
  if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$input getNet] getBTerms] {
    if {[lsearch -exact [pin_buffer_bterms] $bterm] >= 0} {
      return 1
    }
  }
  return 0
}

# A box inside an area, give or take a tenth of a micron
proc inside {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  set slack [dbu 0.1]
  return [expr {$x0 >= $ax0 - $slack && $y0 >= $ay0 - $slack && $x1 <= $ax1 + $slack && $y1 <= $ay1 + $slack}]
}

# Each bank in its quadrant and orientation, fixed, its pins on the edge
# that faces the band and on the top's routing tracks
proc check_banks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set bad {}
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} {
      continue
    }
    incr found
    set name [$inst getName]
    if {![dict exists $::bank_quadrants $name]} {
      lappend bad "$name has no quadrant"
      continue
    }
    lassign [dict get $::bank_quadrants $name] side row orientation
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set at_side [expr {$x < $middle_x ? "west" : "east"}]
    set at_row [expr {$y < $middle_y ? "south" : "north"}]
    if {$at_side ne $side || $at_row ne $row || [$inst getOrient] ne $orientation} {
      lappend bad "$name [$inst getOrient] $at_side $at_row"
    }
    if {![$inst isFixed]} {
      lappend bad "$name not fixed"
    }
    set facing [expr {$row eq "south" ? [$box yMax] : [$box yMin]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach geometry [[$iterm getMTerm] getMPins] {
        foreach pin_box [$geometry getGeometry] {
          set layer [$pin_box getTechLayer]
          set grid [$block findTrackGrid $layer]
          set pin [$iterm getBBox]
          set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          if {[$pin yMin] != $facing && [$pin yMax] != $facing} {
            lappend bad "$name/[[$iterm getMTerm] getName] off the band edge"
          } elseif {$grid eq "NULL" || $pin_x ni [$grid getGridX]} {
            lappend bad "$name/[[$iterm getMTerm] getName] off the [$layer getName] tracks"
          }
          break
        }
        break
      }
    }
  }
  if {$found != [dict size $::bank_quadrants]} {
    lappend bad "$found banks for [dict size $::bank_quadrants] quadrants"
  }
  if {[llength $bad]} {
    fail banks "[llength $bad] faults, first [lrange $bad 0 2]"
  } else {
    pass banks "$found banks in their quadrants and orientations, pins on the band edge and on track"
  }
}

# The channel between the banks of each row plain and at most the limit wide
proc check_channels {} {
  set boxes [bank_boxes]
  set rows [[ord::get_db_block] getRows]
  set bad {}
  set widths {}
  foreach row {south north} {
    set spans {}
    dict for {name box} $boxes {
      if {[lindex [dict get $::bank_quadrants $name] 1] eq $row} {
        lappend spans $box
      }
    }
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] west_x0 y0 x0 y1
    set x1 [lindex $spans 1 0]
    set width [expr {$x1 - $x0}]
    lappend widths "$row [um $width]"
    if {$width <= 0 || $width > [dbu $::channel_max]} {
      lappend bad "$row channel [um $width] um"
    }
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [list $x0 $y0 $x1 $y1]]} {
        lappend bad "[$inst getName] in the $row channel"
        break
      }
    }
    foreach placement_row $rows {
      set box [$placement_row getBBox]
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $x0 $y0 $x1 $y1]]} {
        lappend bad "row [$placement_row getName] in the $row channel"
        break
      }
    }
  }
  if {[llength $bad]} {
    fail channels [join $bad "; "]
  } else {
    pass channels "plain channels of [join $widths { and }] um, at most $::channel_max"
  }
}

# The band at least as tall as the worst vertical cut needs, and every row in it
proc check_band {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bank [[ord::get_db] findMaster $::bank_master]
  set wires 0
  foreach mterm [$bank getMTerms] {
    foreach pattern [concat $::band_request_pins $::band_result_pins] {
      incr wires [string match $pattern [$mterm getName]]
    }
  }
  foreach bterm [$block getBTerms] {
    incr wires [string match $::band_through_ports [$bterm getName]]
  }
  set tracks_per_um 0.0
  dict for {layer share} $::band_derating {
    set tracks_per_um [expr {$tracks_per_um + $share * [dbu 1.0] / [[$tech findLayer $layer] getPitchY]}]
  }
  set need [expr {$wires * (1.0 + $::band_local_share) / ($::band_track_share * $tracks_per_um)}]
  lassign [band_span] bottom top
  set height [um [expr {$top - $bottom}]]
  set bad {}
  if {$height < $need} {
    lappend bad [format "band %s um under the %.2f um that %d wires need" $height $need $wires]
  }
  set pin_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      continue
    }
    if {[inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [pin_rows_box]]} {
      incr pin_rows
      continue
    }
    lappend bad "row [$row getName] outside the band and the pin rows"
    break
  }
  if {[llength $bad]} {
    fail band [join $bad "; "]
  } else {
    pass band [format "band %s um for %d wires that need %.2f um, every row in it but %d pin rows" \
      $height $wires $need $pin_rows]
  }
}

# Every standard cell of the top in the band
proc check_band_cells {} {
  lassign [band_span] bottom top
  set bad {}
  set count 0
  set pin_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    if {[$inst isPlaced] && [inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [pin_rows_box]]
        && ([$inst getName] eq "clkbuf_pin_core_clk" || [[$inst getMaster] getName] eq $::kit_tap
            || [pin_buffer $inst])} {
      incr pin_cells
      continue
    }
    if {![$inst isPlaced] || [$box yMin] < $bottom || [$box yMax] > $top} {
      lappend bad [$inst getName]
    }
  }
  if {[llength $bad]} {
    fail band_cells "[llength $bad] of $count cells outside the band, first [lindex $bad 0]"
  } else {
    pass band_cells "all $count cells in the band but $pin_cells taps and pin buffers in the pin rows"
  }
}

# Every signal pin on the edge of its interface and on that edge's layers;
# pass-through pins within the band and the clock under the south channel
proc check_pin_sides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [band_span] band_bottom band_top
  set boxes [bank_boxes]
  set channel_x0 [lindex [dict get $boxes u_bank0] 2]
  set channel_x1 [lindex [dict get $boxes u_bank1] 0]
  set bad {}
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $::pin_sides {
      if {[string match $pattern $name]} {
        break
      }
    }
    dict incr counts $side
    set layers [expr {$side in {north south} ? $::pin_layers_vertical : $::pin_layers_horizontal}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend bad "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set edge inside
        if {[$box yMax] == [$die yMax]} { set edge north }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box xMax] == [$die xMax]} { set edge east }
        if {[$box xMin] == [$die xMin]} { set edge west }
        set layer [[$box getTechLayer] getName]
        if {$edge ne $side || $layer ni $layers} {
          lappend bad "$name on $layer at the $edge"
        } elseif {$side in {west east} && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
          lappend bad "$name outside the band"
        } elseif {$name in $::pin_channel_ports && ([$box xMin] < $channel_x0 || [$box xMax] > $channel_x1)} {
          lappend bad "$name outside the south channel"
        }
      }
    }
  }
  if {[llength $bad]} {
    fail pin_sides "[llength $bad] pins off their edge or layer, first [lrange $bad 0 2]"
  } else {
    pass pin_sides "pins by edge: [join [lmap {side count} $counts {string cat $side " " $count}] {, }]"
  }
}

# M8 and M9 for supplies only: a mesh of supply straps there, and no signal
# pin or signal routing layer of the settings on them
proc check_power_only {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  foreach key {top_layer top_supply_layer} {
    if {![regexp "\n$key = \"(\[^\"\]+)\"" $::limits -> limit.$key]} {
      fail power_only "no $key in the limits"
      return
    }
  }
  set top [[$tech findLayer ${limit.top_layer}] getRoutingLevel]
  set top_supply [[$tech findLayer ${limit.top_supply_layer}] getRoutingLevel]
  set supply_layers {}
  set bad {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top && [$layer getRoutingLevel] <= $top_supply} {
      lappend supply_layers [$layer getName]
    }
  }
  if {[[$tech findLayer [lindex $::signal_layers end]] getRoutingLevel] > $top} {
    lappend bad "signal layers reach [lindex $::signal_layers end]"
  }
  set straps [dict create]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $supply_layers} {
          if {$supply} {
            dict incr straps [$layer getName]
          } else {
            lappend bad "signal net [$net getName] on [$layer getName]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in $supply_layers} {
          lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $straps $layer]} {
      lappend bad "no supply strap on $layer"
    }
  }
  if {[llength $bad]} {
    fail power_only "[llength $bad] faults, first [lrange $bad 0 2]"
  } else {
    pass power_only "[join $supply_layers { and }] carry supply straps alone ([join [dict values $straps] { and }] shapes)"
  }
}

# Clock port that drives a register's clock pin, through buffers,
# inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Top chains: each domain's flops in its own chains on its ports, every
# chain at most the limit long and not ending on a synchronizer's first stage
proc check_top_chains {} {
  set block [ord::get_db_block]
  set bad {}
  set summary {}
  set seen 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
  }
  dict for {clock ports} $::scan_domains {
    lassign $ports first last
    set port [dict get $::scan_clock_ports $clock]
    set lengths {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad "no scan_in\[$chain\]"
        continue
      }
      set net [$bterm getNet]
      set length 0
      set last_flop ""
      while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
          lappend bad "chain $chain splits or stops after $length flops"
          break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          if {$item ne "scan_out\[$chain\]"} {
            lappend bad "chain $chain ends on $item"
          }
          break
        }
        incr length
        set last_flop $item
        if {[clock_source $item] ne $port} {
          lappend bad "chain $chain holds [$item getName] of clock [clock_source $item]"
        }
        if {$length > $scan_flops} {
          lappend bad "chain $chain loops"
          break
        }
        set net [[$item findITerm QN] getNet]
      }
      lappend lengths $length
      incr seen $length
      if {$length > $::scan_max_length} {
        lappend bad "chain $chain has $length flops"
      }
      if {$last_flop ne "" && [regexp -- $::scan_sync_first [$last_flop getName]]} {
        lappend bad "chain $chain ends on synchronizer stage [$last_flop getName]"
      }
    }
    lappend summary "$clock on $first to $last: [join $lengths {, }]"
  }
  if {$seen != $scan_flops} {
    lappend bad "chains hold $seen of $scan_flops scan flops"
  }
  if {[llength $bad]} {
    fail top_chains "[llength $bad] faults, first [lrange $bad 0 2]"
  } else {
    pass top_chains "[join $summary {; }], at most $::scan_max_length"
  }
}

# Run the checks that the settings name for this stage
if {![info exists floorplan_checks]} {
  fail settings "$::env(SETTINGS) names no floorplan_checks"
  finish
}
foreach {check stages} $floorplan_checks {
  if {$::env(STAGE) ni $stages} {
    continue
  }
  if {[catch {check_$check} message]} {
    fail $check "could not run: $message"
  }
}
finish
