# Bank power grid

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/bank/settings.tcl

set_thread_count 4
read_kit_lef
read_db $::env(OUT)/2_floorplan.odb

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Choose the M5 strap offset so that no strap lies over a macro's pin column,
# where its vias would be dropped and the pins could not be reached on M5
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set pin_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        lappend pin_columns [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
  }
}
set pitch [expr {round($grid_m5_pitch * $micron)}]
set pair [expr {round((2 * $grid_m5_width + $grid_m5_spacing) * $micron)}]
set clearance [expr {round($grid_m5_clearance * $micron)}]
set track [[[ord::get_db_tech] findLayer M5] getPitch]
set offset [expr {round($grid_m5_offset * $micron)}]
for {set tries 0} {$tries < $pitch / $track} {incr tries} {
  set clear 1
  foreach column $pin_columns {
    set start [expr {($column - $core_lx - $offset) % $pitch}]
    if {$start < $pair + $clearance || $start > $pitch - $clearance} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
  set offset [expr {($offset + $track) % $pitch}]
}
if {!$clear} {
  error "pdn: no M5 strap offset clears every macro pin column"
}
set grid_m5_offset [expr {double($offset) / $micron}]
puts [format "pdn: M5 straps start %.3f um into the core, clear of %d macro pin columns" $grid_m5_offset [llength $pin_columns]]

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the bank's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the M5 straps that cross each macro to its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Fail on any island
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(OUT)/3_pdn.$net.rpt
}

write_db $::env(OUT)/3_pdn.odb
write_def $::env(OUT)/3_pdn.def
