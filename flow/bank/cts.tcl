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

# Clock the macros ahead of the registers. Their reads start the bank's
# critical path (read data through compare into the decision), and their
# write data need 50 ps of hold, while every path into a macro has over
# 500 ps of setup to spare. Hung on the register tree, the macros came 10 to
# 25 ps after the registers' mean, and each write data pin took a hold
# buffer. Each side of the bank gets a trunk buffer beside the root on the
# port's net, and each row of macros on that side a buffer beside its gates,
# so that no buffer drives a long wire into many loads. The trunk buffers
# stay near the pin, so that the port's net stays short for the top's
# timing views.
set trunk_buffer BUFx16f_ASAP7_75t_R
set row_buffer   BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Find the root buffer and the port's net above it
set net [input_net [lindex [leaf_drivers] 0]]
while {[$net getFirstOutput] ne "NULL"} {
  set root [[$net getFirstOutput] getInst]
  set net [input_net $root]
}
set port_net $net
lassign [centre $root] root_x root_y

# Group the gates by side and by the row of their macro
set rows {}
foreach gate $gates {
  set macro [[gated_macro_pin $gate] getInst]
  lassign [centre $macro] macro_x macro_y
  dict lappend rows [list [expr {$macro_x < $middle_x ? "west" : "east"}] [[$macro getBBox] yMin]] $gate
}

# Drive each row's gates from a buffer at their centre, and the row buffers
# of a side from a trunk buffer beside the root
set trunks {}
dict for {row members} $rows {
  set clock_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $members {
    [$gate findITerm CLK] connect $port_net
    lappend clock_pins [get_pins [$gate getName]/CLK]
    lassign [centre $gate] gate_x gate_y
    set sum_x [expr {$sum_x + $gate_x}]
    set sum_y [expr {$sum_y + $gate_y}]
  }
  set count [llength $members]
  set buffer [insert_buffer -buffer_cell $row_buffer -load_pins $clock_pins \
    -location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]] \
    -buffer_name macro_clkbuf]
  dict lappend trunks [lindex $row 0] [get_pins [get_full_name $buffer]/A]
}
dict for {side pins} $trunks {
  insert_buffer -buffer_cell $trunk_buffer -load_pins $pins \
    -location [list [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}]] \
    -buffer_name macro_clktrunk
  puts "Clocked [llength $pins] rows of macros on the $side side from [$port_net getName]"
}

# Delay the register tree by two buffers between the root and its first
# level. The macros' branch has two buffers and the clock gate, about as
# much as the register tree's three levels, so the registers must come
# later for the macros to be early. On the routed bank the two stages add
# about 36 ps at SS and 20 ps at FF to the insertion, which the top's tree
# takes up in the delay it gives each bank's clock pin.
set register_stage_buffer BUFx16f_ASAP7_75t_R
set register_stages 2
for {set stage 0} {$stage < $register_stages} {incr stage} {
  set loads {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $register_stage_buffer -load_pins $loads \
    -location [list [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}]] \
    -buffer_name register_clkbuf
}

detailed_placement
constrain_built_tree
estimate_parasitics -placement

# Report where the macros are clocked against the registers' mean
foreach corner $corners {
  lassign [spread [dict values [clock_arrivals $corner [register_clock_pins]]]] low mean high
  lassign [spread [dict values [clock_arrivals $corner [macro_clock_pins]]]] macro_low macro_mean macro_high
  puts [format "  %-6s registers %.0f to %.0f ps, mean %.0f; macros %+.0f to %+.0f ps from that mean" \
    $corner $low $high $mean [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
}
report_stage 7_cts_tree $corners

# Repair setup, then hold at both corners. The hold margin covers the
# few ps that flat timing of the top reads worse than the block alone.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts $corners [list clock_gates [llength $gates]]
save_stage 7_cts
