# Bank floorplan

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/floorplan.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count 4
read_kit SS
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getArea]) / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set scan_count [llength [scan_candidates]]
set scan_delta [scan_area_delta]
set placed_area [expr {$cell_area + $scan_delta + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# Size the core, square unless the macro stack needs more height
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $micron}]
set macro_height [expr {double([$macro getHeight]) / $micron}]
set rows_per_column 0
foreach {pair half column row} $macro_slots {
  set rows_per_column [expr {max($rows_per_column, $row + 1)}]
}
set stack_height [expr {$rows_per_column * $macro_height + ($rows_per_column - 1) * $macro_gap}]

set site [find_site $kit_site]
set site_width [$site getWidth]
set row_height [$site getHeight]

set width [expr {sqrt($core_area / $aspect_ratio)}]
set height [expr {$core_area / $width}]
set min_height [expr {$stack_height + $macro_halo + $min_top_strip}]
if {$height < $min_height} {
  set height $min_height
  set width [expr {$core_area / $height}]
}
set derived_width [snap [dbu $width] $site_width 0 up]
set derived_height [snap [dbu $height] $row_height 0 up]
lassign $core_size held_width held_height
set core_width [snap [dbu $held_width] $site_width 0 up]
set core_height [snap [dbu $held_height] $row_height 0 up]

# Keep the die width at an odd multiple of half the M5 pitch, so that the
# top's mirrored copies (MY, R180) still have every pin on an M5 track.
set margin [snap [dbu $die_margin] $site_width 0 up]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die_ux [expr {$core_ux + $margin}]
while {($die_ux % $m5_pitch) != $m5_pitch / 2} {
  incr die_ux $grid
}
set die_uy [expr {$core_uy + $margin}]

set real_util [expr {100.0 * $placed_area / (double($core_width) * $core_height / ($micron * $micron))}]
puts "floorplan: derivation"
puts [format "  standard cells         %7d  %9.1f um2" $cell_count $cell_area]
puts [format "  scan swap (%5d flops)          %9.1f um2" $scan_count $scan_delta]
puts [format "  macros                 %7d  %9.1f um2" $macro_count $macro_area]
puts [format "  placed area                      %9.1f um2" $placed_area]
puts [format "  core at %.0f%%                      %9.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  macro stack            %d x %.2f + %d x %.3f = %.2f um" $rows_per_column $macro_height [expr {$rows_per_column - 1}] $macro_gap $stack_height]
puts [format "  derived core           %.3f x %.3f um" [um $derived_width] [um $derived_height]]
puts [format "  core (held)            %.3f x %.3f um (%d rows)" [um $core_width] [um $core_height] [expr {$core_height / $row_height}]]
puts [format "  die                    %.3f x %.3f um" [um $die_ux] [um $die_uy]]
puts [format "  central logic          %.2f um wide (4 columns, 2 channels of %.2f, 2 halos)" [expr {[um $core_width] - 4 * $macro_width - 2 * $macro_channel - 2 * $macro_halo}] $macro_channel]
puts [format "  port strip             %.2f um high above the stack and its halo" [expr {[um $core_height] - $stack_height - $macro_halo}]]
puts [format "  utilization            %.2f%% (target %.0f%% +/- %.0f)" $real_util [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($real_util - 100 * $utilization) > 100 * $utilization_tolerance} {
  error "floorplan: the held core gives [format %.2f $real_util]% utilization, outside the target's tolerance"
}

initialize_floorplan \
  -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]] \
  -site $kit_site
source $::env(KIT)/openRoad/make_tracks.tcl

# Place the macros by role
set roles [macro_roles $macro_master $macro_patterns]
lassign [track_grid M4] m4_offset m4_pitch
lassign [track_grid M5] m5_offset m5_pitch
lassign [first_pin_centre $macro] pin_x pin_y
set macro_w [$macro getWidth]
set macro_h [$macro getHeight]
set gap [dbu $macro_gap]
set channel [dbu $macro_channel]

dict for {name role} $roles {
  lassign $role way pair half
  set slot ""
  foreach {slot_pair slot_half column row} $macro_slots {
    if {$slot_pair eq $pair && $slot_half == $half} {
      set slot [list $column $row]
    }
  }
  if {$slot eq ""} {
    error "floorplan: no slot for $pair $half ($name)"
  }
  lassign $slot column row
  set side [dict get $way_side $way]
  set orient [dict get $way_orientation $way]

  # Columns stand flush with the core edge, the inner one a channel further in
  set steps [expr {$column eq "outer" ? 0 : 1}]
  if {$side eq "west"} {
    set x [expr {$core_lx + $steps * ($macro_w + $channel)}]
  } else {
    set x [expr {$core_ux - $macro_w - $steps * ($macro_w + $channel)}]
  }

  # Put the pin edge on an M5 track and the pins on M4 tracks
  set pin_offset [expr {$orient in {MY R180} ? $macro_w - $pin_x : $pin_x}]
  set x [snap [expr {$x + $pin_offset}] $m5_pitch $m5_offset [expr {$side eq "west" ? "up" : "down"}]]
  set x [expr {$x - $pin_offset}]
  set y [expr {$core_ly + ($rows_per_column - 1 - $row) * ($macro_h + $gap)}]
  set y [expr {[snap [expr {$y + $pin_y}] $m4_pitch $m4_offset up] - $pin_y}]

  puts [format "  %-40s way %d %-8s %d  %-5s row %d  %-4s at (%.3f, %.3f)" $name $way $pair $half $column $row $orient [um $x] [um $y]]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Order the ports along the port edge
set ordered {}
foreach spec $pin_order {
  lappend ordered {*}[expand_bus $spec]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set count [llength $ordered]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set index [expr {int(round(($chain + 0.5) * $count / $scan_chains))}]
  set ordered [linsert $ordered $index {*}[lindex $chains $chain]]
}

# Check that the order names every signal port once
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing [lsort [list_difference $ports $ordered]]
set unknown [lsort [list_difference $ordered $ports]]
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "floorplan: pin order misses {$missing}, names unknown ports {$unknown} or repeats one"
}
place_edge_pins $ordered $pin_edge [lindex $pin_layers 0] $pin_corner_keepout
puts "floorplan: placed [llength $ordered] pins on the $pin_edge edge ([lindex $pin_layers 0])"

# Cut rows around the macros, drop short pieces, add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $kit_tap \
  -endcap_master $kit_tap \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
