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
