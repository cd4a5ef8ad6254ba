# Bank clock tree

source $::env(ROOT)/flow/bank/backend.tcl

set corners {slow fast}
load_stage [file join $out 6_place.odb] $corners
set_layers

# Clock gates whose gated clock reaches a macro pin
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# The macro clock pin behind a gate
proc gated_macro_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "cts: [$gate getName] clocks no macro"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that drive register clock pins after the tree is built
proc leaf_drivers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [register_clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $leaves]
}

# Clock arrival at an instance pin at SS, in ps
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [lindex [clock_arrivals slow $pin] 1]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] has no driven input"
}

# Give each SRAM clock gate the drive for the macro's 25 fF clock pin and put
# it beside that pin. The synthesized ICGx1 edges there are 400 ps at SS.
set gate_master ICGx8DC_ASAP7_75t_R
set gates [macro_clock_gates]
foreach gate $gates {
  replace_cell [get_cells [$gate getName]] $gate_master
  set box [[gated_macro_pin $gate] getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
detailed_placement

# Take the gates off the clock before the tree is built. The tree builder
# would otherwise clock the macros from a tree of their own, apart from the
# registers that launch and capture their data.
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
puts "Took [llength $gates] SRAM clock gates off the tree"

# Estimate clock wires on M5, where the tree is routed, not at the kit's mean
set_wire_rc -clock -layer M5

# Build the register tree from RVT buffers
set clock_buffers {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
}
set clock_root_buffer BUFx16f_ASAP7_75t_R

# Limits on skew and sink slew (ps at SS), which the tool hook passes on
set clock_max_skew 30
set clock_max_slew 60
set cts_options {}
hook cts_options
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  {*}$cts_options

# Hang the two gates of each macro on the input of the leaf buffer nearest
# to them, through a clock buffer of their own beside them. The level above
# the leaves then carries one small load per macro, not two large gate
# inputs some way off, whose edges at TT came to 63 ps.
set macro_buffer BUFx4_ASAP7_75t_R
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set leaves [leaf_drivers]
set macro_gates {}
foreach gate $gates {
  dict lappend macro_gates [[[gated_macro_pin $gate] getInst] getName] $gate
}
set chains {}
dict for {macro pair} $macro_gates {
  lassign [centre [lindex $pair 0]] gate_x gate_y
  set nearest ""
  set best ""
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer near $macro"
  }

  # Keep the nets from that leaf up to the root buffer, earliest last. The
  # port's own net is left out, since the top drives it for the root alone.
  set chain {}
  set net [input_net $nearest]
  while {[$net getFirstOutput] ne "NULL"} {
    lappend chain $net
    set net [input_net [[$net getFirstOutput] getInst]]
  }

  set clock_pins {}
  foreach gate $pair {
    [$gate findITerm CLK] connect [lindex $chain 0]
    lappend clock_pins [get_pins [$gate getName]/CLK]
  }
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins $clock_pins \
    -location [list [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}]] \
    -buffer_name macro_clkbuf]
  dict set chains [get_full_name $buffer] [list $pair $chain]
}
detailed_placement
constrain_built_tree
estimate_parasitics -placement

# Move each macro's buffer up its chain to the net from which the macro is
# clocked closest to the registers' mean arrival. A tree level takes about
# 60 ps at SS and the branch about 110, so this is one level up, the root.
set block [ord::get_db_block]
set target [lindex [spread [dict values [clock_arrivals slow [register_clock_pins]]]] 1]
dict for {name item} $chains {
  lassign $item pair chain
  set input [[$block findInst $name] findITerm A]
  set latest 0.0
  foreach gate $pair {
    set latest [expr {max($latest, [pin_arrival [gated_macro_pin $gate]])}]
  }
  set branch_delay [expr {$latest - [pin_arrival $input]}]
  set chosen ""
  foreach net $chain {
    set miss [expr {abs([pin_arrival [$net getFirstOutput]] + $branch_delay - $target)}]
    if {$chosen eq "" || $miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
    }
  }
  if {$chosen ne [$input getNet]} {
    $input disconnect
    $input connect $chosen
  }
  puts [format "  %-20s for %-32s on %-24s branch %.0f ps, macro %+.0f ps from target" \
    $name [[[gated_macro_pin [lindex $pair 0]] getInst] getName] [$chosen getName] \
    $branch_delay [expr {[pin_arrival [$chosen getFirstOutput]] + $branch_delay - $target}]]
}
estimate_parasitics -placement
report_stage 7_cts_tree $corners [list macro_target_ps [format %.1f $target]]

# Repair setup, then hold at both corners. The hold margin covers the
# few ps that flat timing of the top reads worse than the block alone.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts $corners [list clock_gates [llength $gates]]
save_stage 7_cts
