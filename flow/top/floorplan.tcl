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
dict for {layer share} $band_derating {
  set pitch [[$tech findLayer $layer] getPitchY]
  set tracks_per_um [expr {$tracks_per_um + $share * [dbu 1.0] / $pitch}]
  puts [format "floorplan: %s pitch %s um, %.0f%% of its tracks usable" $layer [um $pitch] [expr {100 * $share}]]
}

# Size the band so that the cut takes at most its share of those tracks,
# in whole row pairs, and never below a turned memory with its halo
set site [find_site $kit_site]
set row_pair [expr {2 * [$site getHeight]}]
set band_need [expr {$demand / ($band_track_share * $tracks_per_um)}]
set band_least [expr {max($band_need, [um [$memory getWidth]] + 2 * $memory_halo)}]
set band_height [snap [dbu $band_least] $row_pair 0 up]
puts [format "floorplan: %.1f derated tracks per um, band needs %.2f um, set to %s um" \
  $tracks_per_um $band_need [um $band_height]]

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

# Place the CUSUM memories side by side across the middle of the band,
# turned so that each blocks only its width of the band's height for
# horizontal wires, with the pins on its lower edge. The row stands above
# the band's centre line, because the headers and the south banks' ports
# crowd the lower half.
set memory_width [$memory getHeight]
set memory_height [$memory getWidth]
set middle [expr {$die_width / 2}]
set memory_y [expr {$band_bottom + round($memory_rise * ($band_top - $band_bottom)) - $memory_height / 2}]
set memory_x [expr {$middle - [dbu $memory_gap] / 2 - $memory_width}]
foreach name $memories {
  place_macro -macro_name $name -orientation $memory_orientation \
    -location [list [um $memory_x] [um $memory_y]]
  set memory_x [expr {$memory_x + $memory_width + [dbu $memory_gap]}]
}

# Move each turned memory by a few nm so that its pins sit on the tracks:
# across on an M4 track, along on an M5 track, so that the router can reach
# every pin from above. place_macro aligns a turned macro's corner but not
# its pins, which the router then could not reach at all.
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
  place_macro -macro_name [$inst getName] -orientation $memory_orientation \
    -location [list [um [expr {$left + $shift_x}]] [um [expr {$bottom + $shift_y}]]]
  puts "floorplan: [$inst getName] moved by [um $shift_x], [um $shift_y] um to put its pins on the tracks"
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
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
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
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$pin_bottom-$pin_top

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
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $edge_margin \
  {*}$excludes

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
