# Top global placement and scan stitching

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/common/scan_top.tcl
source $::env(ROOT)/flow/top/settings.tcl
source $::env(ROOT)/flow/common/floorplan.tcl
source $::env(ROOT)/flow/top/open.tcl

set_thread_count $::env(THREADS)
open_top_stage 4_scan

# Hold each pass-through stage within a strip at its edge of the band, so
# that both port paths stay short and the bus crosses the die between the
# stages. The strips are set here because the scan swap makes new flops.
# The rows of the clock pin's buffer, below the south banks, do not count
# as band.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  if {![string match *_pin [$row getName]]} {
    lappend rows [$row getBBox]
  }
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $rows {$box yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap box $rows {$box yMax}]]
set core [$block getCoreArea]
foreach {pattern side} $passthrough_stages {
  set region [odb::dbRegion_create $block passthrough_$side]
  $region setRegionType INCLUSIVE
  if {$side eq "west"} {
    odb::dbBox_create $region [$core xMin] $band_bottom [expr {[$core xMin] + [dbu $passthrough_strip]}] $band_top
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - [dbu $passthrough_strip]}] $band_bottom [$core xMax] $band_top
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  puts "gpl: $count pass-through flops ($pattern) held within $passthrough_strip um of the $side edge"
}

join_port_cells

# Place for timing and for room at the memory pins
global_placement -timing_driven -routability_driven -density $place_density

# Stitch each clock domain's flops into its own chains by placement. The
# clock tree stage orders them again by leaf and writes scan_chains.txt.
set domains [scan_domain_flops [dict keys $scan_domains]]
set report [open $::env(OUT)/5_gpl.scan_chains.txt w]
dict for {clock ports} $scan_domains {
  lassign $ports first last
  set flops [dict get $domains $clock]
  set chains [scan_order_flops $flops [expr {$last - $first + 1}] $scan_max_length $scan_sync_first]
  set lengths [scan_stitch_ports $chains scan_in scan_out $first $scan_end_buffer $scan_end_inverter $report]
  puts "gpl: $clock [llength $flops] flops in chains $first to $last of [join $lengths {, }]"
}
close $report
global_connect

report_top_placed gpl

write_db $::env(OUT)/5_gpl.odb
write_def $::env(OUT)/5_gpl.def
write_verilog -remove_cells [list $kit_tap] $::env(OUT)/5_gpl.v
