# Functional ECO on the released top's routed database
#
# Reads the released top (BASE), applies the patch of scripts/eco_patch.py,
# adds a clock buffer at the core_clk pin, places the new cells with every
# other cell locked, routes the changed nets with the other wires kept,
# repairs on the extracted wires and fills again.
# Saved as 9_eco in this stage's folder, so that the final stage follows.

source $::env(ROOT)/flow/top/backend.tcl

set_thread_count $::env(THREADS)
set corners {slow fast}
set clock_tree_built 1
set eco_out $out
set out $::env(BASE)
load_stage 10_final $corners
set out $eco_out
foreach corner $corners {
  read_spef -corner $corner [file join $::env(BASE) 10_final.spef]
}
report_stage 9_eco_base $corners [list wire_length_um [routed_wire_um]]

set block [ord::get_db_block]
set db [ord::get_db]

# Where each cell stood, for the count of cells that moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Apply the patch, one edit a line
set patch [open $::env(PATCH)]
set touched [dict create]
set added {}
set removed 0
set connected 0
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    add_net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    remove_cell {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    add_cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "eco: no master [lindex $words 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "eco: cell [lindex $words 1] could not be made"
      }
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
      incr connected
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch
puts "eco: patch applied, [llength $added] cells added, $removed removed, $connected pins connected"

# Nets left without pins go
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "eco: $dropped nets without pins removed"

# Supplies of the new cells
global_connect

# A clock buffer at the core_clk pin. In the released top the pin drove
# 22.4 fF of routed wire to the tree's root buffer in the middle of the die.
# A Liberty view carries a pin as one lumped capacitance, so a chip's driver
# sees that wire without its resistance and times the clock about 10 ps later
# than flat timing does (the hand-off views' record). A buffer of the root's
# own size beside the pin drives that wire instead, so that the pin sees one
# buffer input and the wire lies behind it, inside the view's tables. The
# tree below the root is not touched. The new buffer starts at the core
# point nearest the pin and is legalized with the new cells; the pin's net
# and the new net to the root are routed again, with the pin net's rule.
set pin_buffer_ports {core_clk}
proc pin_buffer {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "eco: $port drives [llength $loads] pins, not one root buffer"
  }
  set root_pin [lindex $loads 0]
  set root [$root_pin getInst]
  set master [$root getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_pin_$port"]
  set wire_net [odb::dbNet_create $block "clknet_pin_$port"]
  if {$buffer eq "NULL" || $wire_net eq "NULL"} {
    error "eco: no buffer or net could be made at $port"
  }
  $wire_net setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $wire_net setNonDefaultRule [$net getNonDefaultRule]
  }
  $root_pin disconnect
  $root_pin connect $wire_net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $wire_net
    }
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "eco: %s (%s) at (%.1f, %.1f) um drives %s of root buffer %s" [$buffer getName] [$master getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$wire_net getName] [$root getName]]
  return [list $buffer [$net getName] [$wire_net getName]]
}
set pin_buffers {}
foreach port $pin_buffer_ports {
  lassign [pin_buffer $block $port] buffer port_net wire_net
  lappend pin_buffers $buffer
  dict set touched $port_net 1
  dict set touched $wire_net 1
}
global_connect

# Start each new cell at the middle of the placed cells it connects to,
# in rounds, since a new cell may see only new cells at first
proc neighbour_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set waiting $added
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set place [neighbour_middle $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    } else {
      lappend later $inst
    }
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: [llength $later] new cells connect to no placed cell"
  }
  set waiting $later
}

# Legalize the new cells and the pin buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [lsearch -exact $pin_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr rerouted
    }
  }
}
global_route -end_incremental -congestion_report_file [file join $reports 9_eco_congestion.rpt]
detailed_route -output_drc [file join $reports 9_eco_route_drc.rpt] -verbose 0
puts "eco: $rerouted nets routed again"

# Extract the routed wires and read them at each corner
set rules $::env(KIT)/rcx_patterns.rules
proc extract_routed {spef} {
  if {[catch {extract_parasitics -ext_model_file $::rules} message]} {
    puts "eco: extraction stopped: $message"
    set extract_fallback {}
    hook extract_fallback
    if {![llength $extract_fallback]} {
      error "eco: no extraction of the routed wires"
    }
    extract_parasitics -ext_model_file $::rules {*}$extract_fallback
  }
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# The clock buffer at the pin delays every register's clock, and the port
# delays count from the registers' mean clock arrival, which the session
# took when it read the constraints. Extract the new wires and read the
# constraints again, so that the repair times the ports as sign-off does.
extract_routed [file join $out 9_eco.routed.spef]
constrain_built_tree

# Mend timing on the extracted wires with the routed repair of the ECO stage
set eco_hold_margin 2
set eco_setup_margin 0
hook routed_repair

filler_placement $filler_cells
global_connect
check_placement -verbose

extract_routed [file join $out 9_eco.spef]

# Size of the change against the released database
set moved 0
set moved_um 0.0
set resized 0
set new_cells 0
set dbu [$block getDbUnitsPerMicron]
set moves [open [file join $reports 9_eco.moved.txt] w]
puts $moves "# Cells of the released top that the ECO stage moved: name, master, dx and dy in um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "FILLER*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $before $name] master x y
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} {
    incr moved
    puts $moves [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
    set moved_um [expr {$moved_um + (abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
  }
  if {$master ne [$inst getMaster]} {
    incr resized
  }
}
close $moves
set gone 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match "FILLER*" [[lindex [dict get $before $name] 0] getName]]} {
    incr gone
  }
}
puts "eco: $new_cells cells added, $gone removed, $resized resized, $moved moved by [format %.1f $moved_um] um in all"
report_stage 9_eco $corners [list wire_length_um [routed_wire_um] clock_slew_ps [clock_slew_ps] \
  eco_cells_added $new_cells eco_cells_removed $gone eco_cells_resized $resized eco_cells_moved $moved \
  eco_moved_um [format %.1f $moved_um] eco_nets_rerouted $rerouted]

save_stage 9_eco
write_def [file join $out 9_eco.def]
