# Top power grid

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/floorplan.tcl
source $::env(ROOT)/flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit_lef
read_lef $::env(BANK_LEF)
read_db $::env(OUT)/2_floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bumps. Sign-off draws each bank's current on the bank's centre
# line, and the banks stand symmetric about the die's centre, so a VDD column
# on the die's centre line puts the columns 50 um either side within 0.5 um
# of the banks' centre lines. The VDD rows are centred on the die.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set strap_pitch [expr {$grid_mesh_pitch / 2}]
set centre_x [expr {$die_width / 2}]
set reach [expr {int($centre_x / $grid_bump_pitch)}]
set bump_columns {}
for {set column -$reach} {$column <= $reach} {incr column} {
  set x [expr {$centre_x + $column * $grid_bump_pitch}]
  if {$x >= $grid_bump_edge && $x + $strap_pitch <= $die_width - $grid_bump_edge} {
    lappend bump_columns $x
  }
}
set row_count [expr {int(($die_height - 2 * $grid_bump_edge) / $grid_bump_pitch) + 1}]
set first_row [expr {($die_height - ($row_count - 1) * $grid_bump_pitch) / 2}]

# Centre an M9 and an M8 strap of VDD on the first VDD bump. The bump pitch
# holds a whole number of mesh pitches, so every VDD bump stands on a V8
# array of VDD. Each VSS bump stands one strap east of a VDD column and an
# odd number of straps, at most half a bump pitch, above a VDD row, so that
# it stands on a V8 array of VSS. Sign-off feeds a net only through the vias
# under its bumps, so a bump off its net's M8 straps feeds the grid poorly.
set rise [expr {int($grid_bump_pitch / 2 / $strap_pitch + 1e-6)}]
if {$rise % 2 == 0} {
  incr rise -1
}
set vss_shift [list $strap_pitch [expr {$rise * $strap_pitch}]]
set m9_offset [expr {fmod([lindex $bump_columns 0], $grid_mesh_pitch)}]
set m8_offset [expr {fmod($first_row, $grid_mesh_pitch)}]
set mesh_spacing [expr {$strap_pitch - $grid_mesh_width}]

# Pair the M7 straps, VDD beside VSS, and stretch their pitch so that a
# whole number of pitches spans the centre lines of the west and east banks.
# A pair then stands astride each bank's centre line, where sign-off draws
# the bank's current from its M6 supply pins.
set bank_centres {}
foreach inst [find_instances $bank_master] {
  set box [$inst getBBox]
  lappend bank_centres [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
}
set west_centre [tcl::mathfunc::min {*}$bank_centres]
set east_centre [tcl::mathfunc::max {*}$bank_centres]
set m7_span [expr {$east_centre - $west_centre}]
set m7_pitch [expr {$m7_span / round($m7_span / $grid_m7_pitch)}]
set m7_offset [expr {fmod($west_centre - ($grid_m7_width + $grid_m7_spacing) / 2, $m7_pitch)}]

# Band grid: rails with M5 and M6 straps; M7 straps over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid top -layer M6 -width $grid_m6_width \
  -spacing [expr {$grid_m6_pitch / 2 - $grid_m6_width}] -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $m7_pitch -offset $m7_offset

# Mesh on M8 and M9, for power only
add_pdn_stripe -grid top -layer M8 -width $grid_mesh_width -spacing $mesh_spacing \
  -pitch $grid_mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $grid_mesh_width -spacing $mesh_spacing \
  -pitch $grid_mesh_pitch -offset $m9_offset

# Join the layers. Cuts from M6 up are spread to the rule deck's spacing,
# which the default via arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to each bank's M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells [list $bank_master] -halo 0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Join each memory's M4 supply pins to the band's M5 straps that cross it.
# The grid's halo is narrower than the rows' so that the rails next to the
# memory keep their vias to the M5 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [list $memory_master] \
  -halo $grid_memory_halo
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# Check that every bump stands on a crossing of its own net's M8 and M9 straps
proc on_strap {net layer x y} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer
          && [$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Write the bump plan as sign-off's power sources, and as source files for
# the placed top's drop estimate
set plan [open $::env(OUT)/3_pdn.bumps.toml w]
puts $plan "# Bumps of fis_slice, VDD and VSS each on a $grid_bump_pitch um grid, written by the grid"
puts $plan "# stage (flow/top/pdn.tcl, make top-pdn) as 3_pdn.bumps.toml. The sign-off copy in"
puts $plan "# signoff/ must match it exactly, which make top-bumps checks."
puts $plan "\[power\]"
foreach net {VDD VSS} shift [list {0 0} $vss_shift] {
  lassign $shift shift_x shift_y
  set points {}
  set sources {}
  for {set y [expr {$first_row + $shift_y}]} {$y <= $die_height - $grid_bump_edge} {set y [expr {$y + $grid_bump_pitch}]} {
    foreach column $bump_columns {
      set x [expr {$column + $shift_x}]
      foreach layer {M8 M9} {
        if {![on_strap $net $layer [dbu $x] [dbu $y]]} {
          error "pdn: $net bump at $x $y misses its $layer strap"
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
      lappend sources [format "%.3f, %.3f, %s" $x $y $grid_mesh_width]
    }
  }
  puts $plan "sources.$net = \[[join $points {, }]\]"
  set file [open $::env(OUT)/3_pdn.$net.sources w]
  puts $file [join $sources \n]
  close $file
  puts "pdn: [llength $points] $net bumps on the $grid_bump_pitch um grid, each on a crossing of $net straps"
}
close $plan

# Check that every shape and supply pin is joined
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/3_pdn.odb
write_def $::env(OUT)/3_pdn.def
