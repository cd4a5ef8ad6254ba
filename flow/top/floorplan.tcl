# Top floorplan

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/floorplan.tcl
source $::env(ROOT)/flow/top/settings.tcl
source $::env(ROOT)/flow/top/open.tcl

set_thread_count $::env(THREADS)
read_top_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the banks and the CUSUM memories by master
set banks [lsort [lmap inst [find_instances $bank_master] {$inst getName}]]
set memories [lsort [lmap inst [find_instances $memory_master] {$inst getName}]]
if {$banks ne [lsort [dict keys $bank_quadrants]]} {
  error "floorplan: $bank_master instances are {$banks}, the quadrants name {[dict keys $bank_quadrants]}"
}
if {[llength $memories] != 2} {
  error "floorplan: expected 2 $memory_master at the top, found [llength $memories]"
}
set bank [$db findMaster $bank_master]
set memory [$db findMaster $memory_master]
puts "floorplan: $bank_master [um [$bank getWidth]] x [um [$bank getHeight]] um,\
  $memory_master [um [$memory getWidth]] x [um [$memory getHeight]] um"

# Count the wires that cross the band at its worst vertical cut
set request 0
set result 0
foreach mterm [$bank getMTerms] {
  foreach pattern $band_request_pins {
    incr request [string match $pattern [$mterm getName]]
  }
  foreach pattern $band_result_pins {
    incr result [string match $pattern [$mterm getName]]
  }
}
set through 0
foreach bterm [$block getBTerms] {
  incr through [string match $band_through_ports [$bterm getName]]
}
set wires [expr {$through + $request + $result}]
set demand [expr {$wires * (1.0 + $band_local_share)}]
puts [format "floorplan: worst cut %d wires (%d pass-through, %d request, %d result) + %.0f%% local = %.0f" \
  $wires $through $request $result [expr {100 * $band_local_share}] $demand]

# Derate the horizontal tracks per micron of band height, from the kit's
# pitches. M2 serves the cells' pins and rails as well.
set tracks_per_um 0.0
set open_per_um 0.0
dict for {layer share} $band_derating {
  set pitch [[$tech findLayer $layer] getPitchY]
  set tracks_per_um [expr {$tracks_per_um + $share * [dbu 1.0] / $pitch}]
  if {$layer in $memory_open_layers} {
    set open_per_um [expr {$open_per_um + $share * [dbu 1.0] / $pitch}]
  }
  puts [format "floorplan: %s pitch %s um, %.0f%% of its tracks usable" $layer [um $pitch] [expr {100 * $share}]]
}

# Size the band so that the cut takes at most its share of those tracks.
# The cut through an upright memory keeps only the open layers over the
# memory and its halo, so it needs the closed height on top.
set site [find_site $kit_site]
set row_pair [expr {2 * [$site getHeight]}]
set tracks_needed [expr {$demand / $band_track_share}]
set band_need [expr {$tracks_needed / $tracks_per_um}]
set closed [expr {[um [$memory getHeight]] + 2 * $memory_halo}]
set memory_need [expr {$closed + ($tracks_needed - $closed * $open_per_um) / $tracks_per_um}]
puts [format "floorplan: open cut %.0f / %.1f = %.2f um" $tracks_needed $tracks_per_um $band_need]
puts [format "floorplan: memory cut %.2f closed + (%.0f - %.2f x %.1f) / %.1f = %.2f um" \
  $closed $tracks_needed $closed $open_per_um $tracks_per_um $memory_need]
set band_height [snap [dbu [expr {max($band_need, $memory_need)}]] $row_pair 0 up]
puts [format "floorplan: %.1f derated tracks per um, band set to %s um" $tracks_per_um [um $band_height]]

# Size the die from the banks, the band, the channel and the edge margins
set margin [snap [dbu $edge_margin] [$site getHeight] 0 up]
set die_width [snap [expr {2 * $margin + 2 * [$bank getWidth] + [dbu $channel_width]}] [$site getWidth] 0 up]
set die_height [expr {2 * $margin + 2 * [$bank getHeight] + $band_height}]
puts "floorplan: die [um $die_width] x [um $die_height] um, channel $channel_width um, edge margin [um $margin] um"
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $::env(KIT)/openRoad/make_tracks.tcl

# Place the banks in the quadrants on the track grid
set band_bottom [expr {$margin + [$bank getHeight]}]
set band_top [expr {$band_bottom + $band_height}]
set east_x [expr {$margin + [$bank getWidth] + [dbu $channel_width]}]
dict for {name quadrant} $bank_quadrants {
  lassign $quadrant side row orientation
  set x [expr {$side eq "west" ? $margin : $east_x}]
  set y [expr {$row eq "south" ? $margin : $band_top}]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation
}

# Place the CUSUM memories upright and back to back across the die's centre
set memory_width [$memory getWidth]
set memory_height [$memory getHeight]
set middle [expr {$die_width / 2}]
set memory_y [expr {$band_bottom + round($memory_rise * ($band_top - $band_bottom)) - $memory_height / 2}]
set memory_x [expr {$middle - [dbu $memory_gap] / 2 - $memory_width}]
set memory_orientation [dict create]
foreach name $memories orientation $memory_orientations {
  dict set memory_orientation $name $orientation
  place_macro -macro_name $name -orientation $orientation \
    -location [list [um $memory_x] [um $memory_y]]
  set memory_x [expr {$memory_x + $memory_width + [dbu $memory_gap]}]
}

# Move each memory by a few nm so that its pins sit on M4 tracks and their
# ends on M5 tracks. place_macro aligns the corner but not the pins.
proc nearest {grid value} {
  set best [lindex $grid 0]
  foreach line $grid {
    if {abs($line - $value) < abs($best - $value)} {
      set best $line
    }
  }
  return $best
}
set across [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set along [[$block findTrackGrid [$tech findLayer M5]] getGridX]
foreach inst [find_instances $memory_master] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift_x [expr {[nearest $along $x] - $x}]
  set shift_y [expr {[nearest $across $y] - $y}]
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation [dict get $memory_orientation [$inst getName]] \
    -location [list [um [expr {$left + $shift_x}]] [um [expr {$bottom + $shift_y}]]]
  puts "floorplan: [$inst getName] moved by [um $shift_x], [um $shift_y] um to put its pins on the tracks"
}

# Keep vias off each memory's pin column. A via pad on a pin comes within
# the wide-metal spacing of the M4 supply pin beside it, so each pin is
# reached along M4 and left by a via one track further out.
foreach inst [find_instances $memory_master] {
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {![llength $column]} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column x1 y1 x2 y2
    set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                     [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  foreach layer $memory_via_blocks {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$column
  }
  puts "floorplan: [$inst getName] pin column [um [lindex $column 0]] to [um [lindex $column 2]] um,\
    [join $memory_via_blocks { and }] blocked over it"
}

# Fix the macros and show where they landed
foreach inst [concat [find_instances $bank_master] [find_instances $memory_master]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]\
    to [um [$box xMax]] [um [$box yMax]]"
}

# Read the band and the channel back from where the banks landed
set south_west [[$block findInst u_bank0] getBBox]
set south_east [[$block findInst u_bank1] getBBox]
set north_west [[$block findInst u_bank2] getBBox]
set band_bottom [$south_west yMax]
set band_top [$north_west yMin]
puts "floorplan: band [um $band_bottom] to [um $band_top] um ([um [expr {$band_top - $band_bottom}]] um),\
  channel [um [expr {[$south_east xMin] - [$south_west xMax]}]] um"

# Keep rows in the band alone, so that the channels stay plain and no top
# cell lands over a bank
set margin_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    if {[$box yMax] < [$south_west yMin] - [$site getHeight] / 2} {
      lappend margin_rows [list [$row getName] [$box yMin] [$row getOrient]]
    }
    odb::dbRow_destroy $row
  }
}

# Add taps and end caps, cutting rows around the memories
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $memory_halo -halo_width_y $memory_halo -row_min_width $row_min_width
puts "floorplan: [llength [$block getRows]] rows in the band"

# Sort the ports onto their edges
set sides [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $pin_channel_ports} {
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      dict lappend sides $side $name
      break
    }
  }
}
dict for {side names} $sides {
  puts "floorplan: [llength $names] pins on the $side edge"
}

# Bring the clock in under the south channel, so that it runs north between
# the banks to the band
set_io_pin_constraint -pin_names $pin_channel_ports \
  -region bottom:[um [$south_west xMax]]-[um [$south_east xMin]]
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*

# Keep the pass-through pins within the band, clear of the banks
set pin_bottom [expr {[um $band_bottom] + $pin_band_keepout}]
set pin_top [expr {[um $band_top] - $pin_band_keepout}]

# Keep the side pins off the band's M6 straps, which the grid runs out to
# the die's edge. Wide metal asks 72 nm to any pin beside it, and pins placed
# on free tracks there left the router with shorts to the straps.
set strap_keepout [expr {$grid_m6_width / 2 + 0.072 + 0.032}]
set excludes {}
for {set y $grid_m6_offset} {$y < [um $die_height]} {set y [expr {$y + $grid_m6_pitch / 2}]} {
  if {$y > $pin_bottom - $strap_keepout && $y < $pin_top + $strap_keepout} {
    foreach edge {left right} {
      lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {$y - $strap_keepout}] [expr {$y + $strap_keepout}]]
    }
  }
}
puts "floorplan: [expr {[llength $excludes] / 4}] M6 straps kept clear of the side pins"

# Place the pass-through bits in order up the band, each pt_out bit on the
# east edge at the height and on the layer of its pt_in bit on the west edge
proc on_strap_keepout {y} {
  set position [expr {fmod($y - $::grid_m6_offset, $::grid_m6_pitch / 2)}]
  if {$position < 0} {
    set position [expr {$position + $::grid_m6_pitch / 2}]
  }
  return [expr {$position < $::strap_keepout || $position > $::grid_m6_pitch / 2 - $::strap_keepout}]
}
set through_bits 0
foreach {west east width} $pin_through_pairs {
  incr through_bits $width
}

# Find each bit's height and layer for a given step up the band, or nothing
# if the bits do not fit below the band's top pin
proc through_slots {step} {
  set block [ord::get_db_block]
  set layers [lmap name $::pin_through_layers {[ord::get_db_tech] findLayer $name}]
  set tracks [lmap layer $layers {lmap track [[$block findTrackGrid $layer] getGridY] {um $track}}]
  set cursor $::pin_bottom
  set slots {}
  for {set bit 0} {$bit < $::through_bits} {incr bit} {
    set which [expr {$bit % [llength $layers]}]
    set name [[lindex $layers $which] getName]
    set y ""
    foreach track [lindex $tracks $which] {
      if {$track >= $cursor && !($name eq "M6" && [on_strap_keepout $track])} {
        set y $track
        break
      }
    }
    if {$y eq "" || $y > $::pin_top} {
      return {}
    }
    lappend slots $y $name
    set cursor [expr {$y + $step}]
  }
  return $slots
}

# Shrink the step from an even spread until every bit fits
set pin_step [expr {($pin_top - $pin_bottom) / $through_bits}]
while {![llength [set slots [through_slots $pin_step]]]} {
  set pin_step [expr {$pin_step * 0.98}]
}
set bit 0
foreach {west east width} $pin_through_pairs {
  for {set index 0} {$index < $width} {incr index} {
    lassign [lrange $slots [expr {2 * $bit}] [expr {2 * $bit + 1}]] y name
    set size [list 0.084 [um [[$tech findLayer $name] getWidth]]]
    place_pin -pin_name "$west\[$index\]" -layer $name -location [list 0 $y] -pin_size $size \
      -force_to_die_boundary
    place_pin -pin_name "$east\[$index\]" -layer $name -location [list [um $die_width] $y] \
      -pin_size $size -force_to_die_boundary
    incr bit
  }
}
puts [format "floorplan: %d pass-through bits paired from %.3f to %.3f um, step %.3f um" \
  $bit [lindex $slots 0] [lindex $slots end-1] $pin_step]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $edge_margin \
  {*}$excludes

# Give the clock pin's buffer a short stretch of rows under the south
# channel, in the edge margin below the banks, with a tap at each end. They
# come after the pins, which the pin placer would otherwise push out from
# under them, and after the tap command, which would cut them away within
# the banks' halo that only the memories' pins need. The row under the bank
# is left out, since its rail would touch the bank's obstructions.
set tap_master [[ord::get_db] findMaster $kit_tap]
set pin_rows_x0 [expr {([$south_west xMax] + [$south_east xMin]) / 2 - [dbu $pin_buffer_rows_width] / 2}]
set pin_rows_x1 [expr {$pin_rows_x0 + [dbu $pin_buffer_rows_width]}]

# Stretch them over the pins whose buffers stand in them
foreach bterm [$block getBTerms] {
  foreach pattern $pin_buffer_ports {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set pin_rows_x0 [expr {min($pin_rows_x0, [$box xMin] - [dbu $pin_buffer_reach])}]
      set pin_rows_x1 [expr {max($pin_rows_x1, [$box xMax] + [dbu $pin_buffer_reach])}]
    }
  }
}
set pin_rows_x0 [snap $pin_rows_x0 [$site getWidth] 0 down]
set pin_rows_sites [expr {($pin_rows_x1 - $pin_rows_x0 + [$site getWidth] - 1) / [$site getWidth]}]
set pin_rows_x1 [expr {$pin_rows_x0 + $pin_rows_sites * [$site getWidth]}]

# Tap each row at both ends and at least every tap pitch between them
set tap_steps [expr {int(ceil(double($pin_rows_x1 - $pin_rows_x0) / [dbu $pin_row_tap_pitch]))}]
set tap_xs {}
for {set step 0} {$step <= $tap_steps} {incr step} {
  set x [expr {$pin_rows_x0 + $step * ($pin_rows_x1 - $pin_rows_x0 - [$tap_master getWidth]) / $tap_steps}]
  lappend tap_xs [snap $x [$site getWidth] 0 down]
}
set margin_rows [lrange [lsort -integer -index 1 $margin_rows] 0 [expr {$pin_buffer_rows - 1}]]
foreach item $margin_rows {
  lassign $item name y orient
  odb::dbRow_create $block ${name}_pin $site $pin_rows_x0 $y $orient HORIZONTAL $pin_rows_sites [$site getWidth]
  foreach x $tap_xs {
    set tap [odb::dbInst_create $block $tap_master PIN_ROW_TAP_${name}_[lsearch $tap_xs $x]]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
}

# Keep placement out of those rows, between their taps, until the clock tree
# stage puts the pin's buffer there
block_free_row_stretches *_pin
puts [format "floorplan: %d rows from %.3f to %.3f um under the south banks and channel for the buffers of the clock and header pins, %d taps a row" \
  [llength $margin_rows] [um $pin_rows_x0] [um $pin_rows_x1] [llength $tap_xs]]

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
