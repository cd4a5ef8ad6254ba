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

# Lay the bumps out: VDD and VSS each on a 50 um grid, the VSS grid offset
# by half a pitch both ways, the pair centred on the die and clear of its edge
set die [$block getDieArea]
set half_pitch [expr {$grid_bump_pitch / 2}]
set bump_columns [expr {int(([um [$die dx]] - 2 * $grid_bump_edge) / $half_pitch) + 1}]
set bump_rows [expr {int(([um [$die dy]] - 2 * $grid_bump_edge) / $half_pitch) + 1}]
set first_x [expr {([um [$die dx]] - ($bump_columns - 1) * $half_pitch) / 2}]
set first_y [expr {([um [$die dy]] - ($bump_rows - 1) * $half_pitch) / 2}]

# Put the M9 straps under the bumps. VDD and VSS alternate every half mesh
# pitch, which divides the half bump pitch an odd number of times, so every
# bump lands on a strap of its own net.
set m9_offset [expr {fmod($first_x - $grid_mesh_width / 2, $grid_mesh_pitch)}]
set mesh_spacing [expr {$grid_mesh_pitch / 2 - $grid_mesh_width}]

# Band grid: rails with M5 and M6 straps; M7 straps over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid top -layer M6 -width $grid_m6_width \
  -spacing [expr {$grid_m6_pitch / 2 - $grid_m6_width}] -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width \
  -spacing [expr {$grid_m7_pitch / 2 - $grid_m7_width}] -pitch $grid_m7_pitch -offset $grid_m7_offset

# Mesh on M8 and M9, for power only
add_pdn_stripe -grid top -layer M8 -width $grid_mesh_width -spacing $mesh_spacing \
  -pitch $grid_mesh_pitch -offset $grid_m8_offset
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

# Check that every bump lands on an M9 strap of its own net
proc on_strap {net x y} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M9"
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
puts $plan "# Bumps of fis_slice, VDD and VSS each on a $grid_bump_pitch um grid"
puts $plan "\[power\]"
foreach net {VDD VSS} shift {0 1} {
  set points {}
  set sources {}
  for {set row $shift} {$row < $bump_rows} {incr row 2} {
    for {set column $shift} {$column < $bump_columns} {incr column 2} {
      set x [expr {$first_x + $column * $half_pitch}]
      set y [expr {$first_y + $row * $half_pitch}]
      if {![on_strap $net [dbu $x] [dbu $y]]} {
        error "pdn: $net bump at $x $y misses its M9 strap"
      }
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
      lappend sources [format "%.3f, %.3f, %s" $x $y $grid_mesh_width]
    }
  }
  puts $plan "sources.$net = \[[join $points {, }]\]"
  set file [open $::env(OUT)/3_pdn.$net.sources w]
  puts $file [join $sources \n]
  close $file
  puts "pdn: [llength $points] $net bumps on the $grid_bump_pitch um grid, each on a $net strap"
}
close $plan

# Check that every shape and supply pin is joined
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/3_pdn.odb
write_def $::env(OUT)/3_pdn.def
