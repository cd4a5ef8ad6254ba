# Top clock tree

source $::env(ROOT)/flow/top/backend.tcl
source $::env(ROOT)/flow/common/scan.tcl
source $::env(ROOT)/flow/common/scan_top.tcl

set_thread_count $::env(THREADS)
set corners {slow fast}
load_stage 6_place $corners
set block [ord::get_db_block]

# Clock gates in front of the memories' clock pins
proc memory_clock_gates {} {
  set gates {}
  foreach pin [master_clock_pins $::memory_master] {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$driver getMaster] getName]]} {
      error "cts: [get_full_name $pin] is clocked by [$driver getName], not by a clock gate"
    }
    lappend gates $driver
  }
  return $gates
}

proc gated_memory_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::memory_master} {
      return $iterm
    }
  }
  error "cts: [$gate getName] clocks no memory"
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that drive register clock pins after the tree is built
proc leaf_drivers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [register_clock_pins] {
    set driver [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $leaves]
}

# Nets from the leaf buffer nearest to a point up to the root of the tree,
# earliest last. Only leaves that the root reaches through buffers alone
# count, so that a memory is never clocked through another unit's clock
# gate. The port's own net is left out, since it feeds the root alone.
proc chain_near {x y} {
  set leaves {}
  foreach leaf [leaf_drivers] {
    lassign [centre $leaf] leaf_x leaf_y
    lappend leaves [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  foreach item [lsort -real -index 0 $leaves] {
    set chain {}
    set inst [lindex $item 1]
    while {1} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set chain {}
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      lappend chain [$input getNet]
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set chain {}
        break
      }
    }
    if {[llength $chain]} {
      return $chain
    }
  }
  error "cts: no leaf buffer near $x $y hangs on the root through buffers alone"
}

# Hang a clock buffer on the net of a chain from which its loads are clocked
# nearest to a target arrival at SS, and return that net's name
proc hang_on_chain {buffer chain loads target} {
  set block [ord::get_db_block]
  set input [[$block findInst $buffer] findITerm A]
  set latest 0.0
  foreach load $loads {
    set latest [expr {max($latest, [pin_arrival slow $load])}]
  }
  set branch [expr {$latest - [pin_arrival slow $input]}]
  set chosen ""
  foreach net $chain {
    set miss [expr {abs([pin_arrival slow [$net getFirstOutput]] + $branch - $target)}]
    if {$chosen eq "" || $miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
    }
  }
  if {$chosen ne [$input getNet]} {
    $input disconnect
    $input connect $chosen
  }
  estimate_parasitics -placement
  return [list [$chosen getName] $branch]
}

# Give each memory clock gate the drive for the macro's 25 fF clock pin and
# put it beside that pin, as in the bank. A synthesized ICGx1 gives edges of
# about 400 ps at SS there.
set gate_master ICGx8DC_ASAP7_75t_R
set gates [memory_clock_gates]
foreach gate $gates {
  replace_cell [get_cells [$gate getName]] $gate_master
  lassign [centre [gated_memory_pin $gate]] x y
  $gate setLocation $x $y
}
detailed_placement

# Take the memory gates off the clock while the tree is built, so that the
# tree builder does not give the memories a tree of their own
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: took [llength $gates] memory clock gates off the tree"

# Estimate clock wires on M5, where most of the tree is routed, not at the kit's mean
set_wire_rc -clock -layer M5

# Build the register tree from RVT buffers, with the banks' clock pins as
# sinks that carry their own insertion delay in their timing views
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
constrain_built_tree
estimate_parasitics -placement

# Buffer the clock pin beside it, in the rows under the south channel that
# placement was kept out of, and let the buffer drive the wire north to the
# root. A timing view carries the pin as one lumped load, so that wire must
# lie behind a driver inside the block for the view to agree with flat
# timing.
set pin_buffer_master BUFx16f_ASAP7_75t_R
set south_bottom [[[$block findInst u_bank0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $south_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set root_inputs {}
foreach iterm [$port_net getITerms] {
  lappend root_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
lassign [centre $clock_port] pin_x pin_y
set micron [$block getDbUnitsPerMicron]
set pin_buffer [insert_buffer -buffer_cell $pin_buffer_master -load_pins $root_inputs \
  -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
  -buffer_name clkbuf_pin_core_clk -net_name clknet_pin_core_clk]
set pin_buffer [$block findInst [get_full_name $pin_buffer]]
set wire_net [[$pin_buffer findITerm Y] getNet]
$pin_buffer rename clkbuf_pin_core_clk
$wire_net rename clknet_pin_core_clk
if {[$port_net getNonDefaultRule] ne "NULL"} {
  $wire_net setNonDefaultRule [$port_net getNonDefaultRule]
}
detailed_placement

# Keep the buffer where it stands and close the rest of its rows again,
# until the ECO stage's last repair. Left open, they drew 51 repair buffers
# of the south edge's ports, up to 100 um from their pins, whose nets then
# ran along the edge and back up the channel. The routed repair buffered
# those nets again over 23 rounds, and sign-off's worst setup path at SS
# became a scan input through 9 buffers, at +21.3 ps.
$pin_buffer setPlacementStatus FIRM
set pin_box [$pin_buffer getBBox]
set pin_rows {}
foreach row [$block getRows] {
  if {[string match *_pin [$row getName]]} {
    lappend pin_rows [$row getBBox]
  }
}
if {![llength $pin_rows]} {
  error "cts: no rows for the clock pin's buffer"
}
set rows_x0 [tcl::mathfunc::min {*}[lmap box $pin_rows {$box xMin}]]
set rows_x1 [tcl::mathfunc::max {*}[lmap box $pin_rows {$box xMax}]]
set rows_y0 [tcl::mathfunc::min {*}[lmap box $pin_rows {$box yMin}]]
set rows_y1 [tcl::mathfunc::max {*}[lmap box $pin_rows {$box yMax}]]
if {[$pin_box xMin] < $rows_x0 || [$pin_box xMax] > $rows_x1 || [$pin_box yMax] > $rows_y1} {
  error "cts: the clock pin's buffer left its rows"
}
block_free_row_stretches *_pin
constrain_built_tree
estimate_parasitics -placement

# Hang each memory's two gates, through a clock buffer of their own beside
# them, on the net of the tree from which the macro is clocked nearest the
# registers' mean arrival
set memory_buffer BUFx4_ASAP7_75t_R
set memory_gates {}
foreach gate $gates {
  dict lappend memory_gates [[[gated_memory_pin $gate] getInst] getName] $gate
}
set target [lindex [spread [dict values [clock_arrivals slow [register_clock_pins]]]] 1]
dict for {memory pair} $memory_gates {
  lassign [centre [lindex $pair 0]] x y
  set chain [chain_near $x $y]
  set clock_pins {}
  foreach gate $pair {
    [$gate findITerm CLK] connect [lindex $chain 0]
    lappend clock_pins [get_pins [$gate getName]/CLK]
  }
  set buffer [get_full_name [insert_buffer -buffer_cell $memory_buffer -load_pins $clock_pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name memory_clkbuf -net_name memory_clk]]
  estimate_parasitics -placement
  set loads [lmap gate $pair {gated_memory_pin $gate}]
  lassign [hang_on_chain $buffer $chain $loads $target] net branch
  puts [format "cts: %s for %s on %s, branch %.0f ps" $buffer $memory $net $branch]
}

# Offset of a bank's registers from the top's mean at a corner, in ps
proc bank_offset {corner pin mean} {
  return [expr {[lindex [clock_arrivals $corner $pin] 1] + [bank_insertion $corner] - $mean}]
}

# Take a delay buffer out again, joining its loads to its input net
proc remove_delay_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The tree builder balances each bank's clock pin by the latest register of
# the bank's view, with its late derate, so the bank's registers land about
# 45 ps before the top's at SS. Delay each bank pin by small buffers beside
# it for as long as that brings the bank's mean nearer to the top's mean at
# both corners together.
set delay_buffer BUFx2_ASAP7_75t_R
set delay_limit 4
set means {}
foreach corner $corners {
  dict set means $corner [lindex [spread [dict values [clock_arrivals $corner [register_clock_pins]]]] 1]
}
foreach pin [master_clock_pins $bank_master] {
  set name [get_full_name $pin]
  lassign [centre [$block findITerm $name]] x y
  set cost [tcl::mathop::+ {*}[lmap corner $corners {expr {abs([bank_offset $corner $pin [dict get $means $corner]])}}]]
  for {set count 0} {$count < $delay_limit} {incr count} {
    set buffer [get_full_name [insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name bank_clkdelay -net_name bank_clk]]
    estimate_parasitics -placement
    set trial [tcl::mathop::+ {*}[lmap corner $corners {expr {abs([bank_offset $corner $pin [dict get $means $corner]])}}]]
    if {$trial >= $cost} {
      remove_delay_buffer $buffer
      estimate_parasitics -placement
      break
    }
    set cost $trial
  }
  puts [format "cts: %s delayed by %d buffers, bank registers %s ps from the top's mean" $name $count \
    [join [lmap corner $corners {format "%+.1f at %s" [bank_offset $corner $pin [dict get $means $corner]] $corner}] ", "]]
}

# The tree builder hangs the clock gates high in the tree, ahead of their
# gated branches, where a trunk net can reach a gate's clock pin with an edge
# over the sink limit (95 ps at SS on one layout). Give each such gate a
# buffer of its own beside it. Its gated registers are then clocked about
# 40 ps later at SS; hanging the buffer one level higher made them 30 ps
# early instead, with more skew and more hold buffers.
set gate_buffer BUFx6f_ASAP7_75t_R
set sharpened 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set inst [$block findInst [get_full_name $gate]]
  if {[lsearch -exact $gates $inst] >= 0} {
    continue
  }
  set pin [get_pins [get_full_name $gate]/CLK]
  if {[get_property $pin slew_max] <= $clock_max_slew} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set before [pin_arrival slow $clock_iterm]
  lassign [centre $inst] x y
  set buffer [get_full_name [insert_buffer -buffer_cell $gate_buffer -load_pins [list $pin] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name gate_clkbuf -net_name gate_clk]]
  estimate_parasitics -placement
  puts [format "cts: %s for %s, gate clocked %+.1f ps later at SS" $buffer [$inst getName] \
    [expr {[pin_arrival slow $clock_iterm] - $before}]]
  incr sharpened
}
puts "cts: $sharpened clock gates given a buffer for an edge over $clock_max_slew ps"

# Stitch each domain's chains again leaf by leaf of the tree. Chains stitched
# by placement alone joined neighbours on different leaves, and their hold
# buffers were a quarter of the top's cells.
set domains [scan_domain_flops [dict keys $scan_domains]]
set report [open [file join $out scan_chains.txt] w]
dict for {clock ports} $scan_domains {
  lassign $ports first last
  set chains [scan_chains_in_place [dict get $domains $clock] scan_in $first $last]
  set leaf_chains [scan_order_by_leaf $chains $scan_sync_first]
  set removed [scan_restitch $chains $leaf_chains $first $report]
  puts "cts: $clock chains $first to $last, neighbours on different leaves\
    [scan_leaf_changes $chains] before and [scan_leaf_changes $leaf_chains] after, $removed buffers removed"
}
close $report

detailed_placement
estimate_parasitics -placement
report_stage 7_cts_tree $corners [list memory_target_ps [format %.1f $target] clock_slew_ps [clock_slew_ps]]

# Repair setup, then hold at both corners. Most hold buffers go to scan
# inputs, whose neighbours in a chain hang on other leaves of the tree, so
# the hold margin is kept small.
set setup_margin 10
set hold_margin 4
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_behind_ports $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts $corners [list clock_gates [llength $gates] clock_slew_ps [clock_slew_ps]]
save_stage 7_cts
write_def [file join $out 7_cts.def]
