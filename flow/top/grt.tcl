# Top global route

source $::env(ROOT)/flow/top/backend.tcl

set_thread_count $::env(THREADS)
set corners {slow fast}
set clock_tree_built 1
load_stage 7_cts $corners
set block [ord::get_db_block]

# Keep a share of each layer's tracks for the detailed router. With the
# kit's flat quarter every horizontal edge in the band's middle overflowed.
# The edges that stay fullest are those beside the M5 straps, whose via
# stacks close M2 and M4 tracks at every rail across the whole band, so that
# every horizontal wire crosses one of them every 5.4 um. The router already
# takes those vias out of its capacity, and any reserve on M4 and M6 on top
# left single edges there a track over while every layer had free tracks.
# The last such edges lay on M2 beside the straps, though M2 is filled to
# under a third, so the horizontal layers keep no reserve. The vertical
# layers are a quarter full, and a tenth is kept on them.
set layer_adjustments {M2 0.0 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the whole design and count the overflowing tracks. The first route
# only serves repair, which moves cells and is followed by a full route
# again. On overflow after that, keep the database and the congestion map
# for reading, and stop.
set congestion [file join $reports 8_grt.congestion.rpt]
proc route_globally {final} {
  file delete $::congestion

  # Drop the markers of an earlier route, which the report would repeat
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  set failed [catch {global_route -congestion_report_file $::congestion -verbose} message]
  set overflow 0
  if {[file exists $::congestion]} {
    set file [open $::congestion]
    foreach count [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
      if {[string is integer $count]} {
        incr overflow $count
      }
    }
    close $file
  }
  puts "grt: $overflow tracks of overflow"
  if {$failed || ($final && $overflow > 0)} {
    write_db [file join $::out 8_grt.overflow.odb]
    write_def [file join $::out 8_grt.overflow.def]
    error "global route leaves $overflow tracks of overflow ($message): see $::congestion"
  }
  return $overflow
}
set first_overflow [route_globally 0]
estimate_parasitics -global_routing
report_stage 8_grt_routed $corners [list overflow $first_overflow]

# Centre of a pin or a port
proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split every two-pin net whose ends lie far apart with a buffer at its
# middle, or those of a given list, an input port's net among them. The
# port nets are left to the port buffers otherwise. The routed wires of five such nets,
# with ends 89 to 98 um apart and 123 to 137 um of wire, came 3 to 125 ps
# over the cells' 320 ps slew limit at SS, where the estimate on the global
# routes read 210 ps at most. Their wires run in bundles along the band and
# couple to their neighbours, which the estimate leaves out.
set split_length 75.0
set split_buffer BUFx4_ASAP7_75t_R
set micron [$block getDbUnitsPerMicron]
proc split_long_nets {{nets {}}} {
  set ports [llength $nets]
  if {!$ports} {
    set nets [[ord::get_db_block] getNets]
  }
  set split 0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] == 2 && ![llength $bterms]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set load [lindex [lsearch -all -inline -not -exact $iterms $driver] 0]
    } elseif {$ports && [llength $iterms] == 1 && [llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      set driver [lindex $bterms 0]
      set load [lindex $iterms 0]
    } else {
      continue
    }
    lassign [centre_of $driver] driver_x driver_y
    lassign [centre_of $load] load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < $::split_length * $::micron} {
      continue
    }
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      continue
    }
    insert_buffer -buffer_cell $::split_buffer -load_pins [list $pin] -buffer_name long_split -net_name long_split \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $::micron}] [expr {($driver_y + $load_y) / 2.0 / $::micron}]]
    incr split
  }
  return $split
}

# Nets with a pin over its slew or load limit
proc nets_over_limits {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance}
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "grt: no pin or port $name in the limit report"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Split the far-apart nets among those over a limit, and route again, before
# the slew check. One port wire of 209 um over the slew limit otherwise set
# off the design repair, which then buffered 11,000 nets and left the route
# with overflow.
set over [nets_over_limits]
set split [expr {[llength $over] ? [split_long_nets $over] : 0}]
puts "grt: [llength $over] nets over a limit, $split of them split before the slew check"
if {$split} {
  detailed_placement
  route_globally 0
  estimate_parasitics -global_routing
}

# Repair on the global routes, place what moved and route all again, since
# an incremental route may leave a gcell over capacity. Slew, load and setup
# are repaired only where they miss. On a top that met them, the design
# repair still buffered 6,700 nets that run over the banks, for edges that
# no limit asks, and the route then overflowed.
#
# Hold is not repaired here. The global routes put the clock 38 ps later at
# SS and 30 ps at FF than the tree stage's estimate and the routed wires'
# extraction, which agree within 1 ps, and spread the registers' arrivals
# over 25 ps at FF against 16. A hold repair here inserted 1,755 cells.
# Without it the routed wires leave 206 endpoints short, which the ECO
# stage's repair on the extracted wires mends with 875.
set setup_margin 10
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
buffer_bare_ports

set split [expr {$split + [split_long_nets]}]
puts "grt: split $split nets longer than $split_length um"
detailed_placement
check_placement -verbose

set overflow [route_globally 1]

# ASAP7 has no antenna rules, so this reports nothing unless the kit gains some
set antennas [check_antennas -report_file [file join $reports 8_grt.antenna.rpt]]

estimate_parasitics -global_routing
set wires [file join $reports 8_grt.wires.rpt]
report_wire_length -summary -global_route > $wires
report_stage 8_grt $corners [list overflow $overflow antenna_violations $antennas clock_slew_ps [clock_slew_ps]]
save_stage 8_grt
