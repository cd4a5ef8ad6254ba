# Scan chains by clock domain

# Scan flops clocked by one clock, found by the timer through buffers and
# clock gates; every scan flop must fall in exactly one of the clocks
proc scan_domain_flops {clocks} {
  set block [ord::get_db_block]
  set domains [dict create]
  set owner [dict create]
  foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $owner [$inst getName]]} {
        error "scan: [$inst getName] is clocked by both [dict get $owner [$inst getName]] and $clock"
      }
      dict set owner [$inst getName] $clock
      lappend flops $inst
    }
    dict set domains $clock $flops
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
      error "scan: [$inst getName] is clocked by none of $clocks"
    }
  }
  return $domains
}

# Order flops into chains by placement: equal strips from west to east, each
# run down its west half and back up its east half, so that a chain's wires
# stay within its strip. No chain ends on a synchronizer's first stage.
proc scan_order_flops {flops chains max_length sync_pattern} {
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    error "scan: $count flops exceed $chains chains of $max_length"
  }
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[inst_centre $inst]}]]

  set ordered {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $placed $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set chain_flops [lmap item [concat $down $up] {lindex $item 0}]

    # Move the last flop that is no first stage to the end
    if {[regexp -- $sync_pattern [[lindex $chain_flops end] getName]]} {
      for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp -- $sync_pattern [[lindex $chain_flops $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: a chain holds synchronizer first stages only"
      }
      set moved [lindex $chain_flops $index]
      set chain_flops [linsert [lreplace $chain_flops $index $index] end $moved]
    }
    lappend ordered $chain_flops
  }
  return $ordered
}

# Take a scan output port off the placeholder that drives it, and remove the
# buffers and tie cells of that placeholder once nothing else uses them
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

# Wire chain k from in_port[first + k] through SI and QN to out_port[first + k].
# Every SDFH inverts, so a chain of odd length ends in an inverter and one of
# even length in a buffer, and each port sees its input unchanged.
proc scan_stitch_ports {chains in_port out_port first buffer inverter report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lengths {}
  set port $first
  foreach chain_flops $chains {
    set net [port_net "$in_port\[$port\]"]
    foreach inst $chain_flops {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    set bterm [$block findBTerm "$out_port\[$port\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port $out_port\[$port\]"
    }
    scan_free_output $bterm

    set length [llength $chain_flops]
    lassign [expr {$length % 2 ? $inverter : $buffer}] master_name in_pin out_pin
    set end [odb::dbInst_create $block [$db findMaster $master_name] "scan_end_$port"]
    [$end findITerm $in_pin] connect $net
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    [$end findITerm $out_pin] connect $out_net
    $bterm connect $out_net
    $end setOrigin {*}[[lindex $chain_flops end] getOrigin]
    $end setPlacementStatus PLACED

    puts $report "chain $port length $length in $in_port\[$port\] out $out_port\[$port\] end $master_name"
    foreach inst $chain_flops {
      puts $report "  [$inst getName]"
    }
    lappend lengths $length
    incr port
  }
  return $lengths
}

# Driver of a scan input, traced back through buffers and inverters: the
# previous flop, or the port where the chain starts
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan: [[$iterm getInst] getName] has no traceable scan source"
}

# Chains as they are stitched in the database, one list of flops per port
proc scan_chains_in_place {flops in_port first last} {
  set next [dict create]
  foreach inst $flops {
    lassign [scan_source [$inst findITerm SI]] kind source
    if {$kind eq "port"} {
      dict set next $source $inst
    } else {
      dict set next [$source getName] $inst
    }
  }
  set chains {}
  for {set port $first} {$port <= $last} {incr port} {
    set chain {}
    set key "$in_port\[$port\]"
    while {[dict exists $next $key]} {
      set inst [dict get $next $key]
      lappend chain $inst
      set key [$inst getName]
    }
    lappend chains $chain
  }
  set count [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  if {$count != [llength $flops]} {
    error "scan: chains $first to $last hold $count of [llength $flops] flops"
  }
  return $chains
}

# Order a domain's flops leaf by leaf of the clock tree, so that neighbours
# in a chain share a leaf and need no hold delay between them. Leaves follow
# the mean position of their flops in the placement-based chains, and flops
# keep that order within a leaf. The chains keep their count and lengths.
proc scan_order_by_leaf {chains sync_pattern} {
  set position 0
  set leaves [dict create]
  foreach chain $chains {
    foreach inst $chain {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $position $inst]
      incr position
    }
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / double([llength $members])}]
    lappend ranked [list $mean $leaf]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $ranked] {
    foreach member [dict get $leaves [lindex $item 1]] {
      lappend ordered [lindex $member 1]
    }
  }

  set result {}
  set start 0
  foreach chain $chains {
    set end [expr {$start + [llength $chain] - 1}]
    set chain_flops [lrange $ordered $start $end]
    set start [expr {$end + 1}]

    # Move the last flop that is no synchronizer first stage to the end
    if {[regexp -- $sync_pattern [[lindex $chain_flops end] getName]]} {
      for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp -- $sync_pattern [[lindex $chain_flops $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: a chain holds synchronizer first stages only"
      }
      set moved [lindex $chain_flops $index]
      set chain_flops [linsert [lreplace $chain_flops $index $index] end $moved]
    }
    lappend result $chain_flops
  }
  return $result
}

# Count the neighbours in a chain that hang on different leaves
proc scan_leaf_changes {chains} {
  set changes 0
  foreach chain $chains {
    set previous ""
    foreach inst $chain {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# Nets from an end cell's output through buffers to its scan_out port, end first
proc scan_port_path {net} {
  if {[llength [$net getBTerms]]} {
    return [list $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set path [scan_port_path [[$inst findITerm Y] getNet]]
    if {[llength $path]} {
      return [linsert $path 0 $net]
    }
  }
  return {}
}

# Move loads other than the scan path off an end cell onto a copy of it.
# Timing repair may hang logic on an end cell that computes the same value,
# and moving the end cell to a new chain would change that logic.
proc scan_end_keep_loads {end port} {
  set block [ord::get_db_block]
  set path [scan_port_path [[$end findITerm Y] getNet]]
  if {![llength $path]} {
    error "scan: no path from [$end getName] to its port"
  }
  set buffers [lmap net [lrange $path 1 end] {[[$net getFirstOutput] getInst] getName}]
  set loads {}
  foreach net $path {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $buffers [[$iterm getInst] getName]] < 0} {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads]} {
    return 0
  }

  set copy [odb::dbInst_create $block [$end getMaster] "scan_end_${port}_logic"]
  [$copy findITerm A] connect [[$end findITerm A] getNet]
  set net [odb::dbNet_create $block "scan_end_${port}_logic"]
  [$copy findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setOrigin {*}[$end getOrigin]
  $copy setPlacementStatus PLACED
  return [llength $loads]
}

# Stitch chains again in a new order: each chain keeps the net that feeds its
# first flop and its end cell, whose input moves to the new last flop.
# Buffers left without loads on the old scan paths are removed.
proc scan_restitch {old_chains new_chains first report} {
  set block [ord::get_db_block]
  set heads {}
  foreach chain $old_chains {
    lappend heads [[[lindex $chain 0] findITerm SI] getNet]
  }
  set freed {}
  foreach chain $new_chains {
    foreach inst $chain {
      set iterm [$inst findITerm SI]
      lappend freed [$iterm getNet]
      $iterm disconnect
    }
  }

  set port $first
  foreach chain $new_chains head $heads {
    set net $head
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set end [$block findInst "scan_end_$port"]
    if {$end eq "NULL"} {
      error "scan: no end cell scan_end_$port"
    }
    set kept [scan_end_keep_loads $end $port]
    if {$kept} {
      puts "scan: $kept loads of [$end getName] other than its port moved to a copy"
    }
    set input [$end findITerm A]
    lappend freed [$input getNet]
    $input disconnect
    $input connect $net
    $end setOrigin {*}[[lindex $chain end] getOrigin]
    $end setPlacementStatus PLACED

    puts $report "chain $port length [llength $chain] in scan_in\[$port\] out scan_out\[$port\] end [[$end getMaster] getName]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr port
  }

  # Remove buffers and inverters that now drive nothing
  set pending [lsort -unique [lmap net $freed {$net getName}]]
  set removed 0
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
    incr removed
  }
  return $removed
}
