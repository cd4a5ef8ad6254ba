# Scan swap and stitching

# Scan flop that replaces a flop master, "" for a cell that needs none.
# SDFH has only QN, so only the QN flops have a twin of the same function.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[RL])$} $master_name -> size suffix]} {
    return SDFHx${size}_$suffix
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan: $master_name has no scan twin; synthesis must bar it"
  }
  return ""
}

# Flops of the design with their scan twins, as {inst twin_master}
proc scan_candidates {} {
  set db [ord::get_db]
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        error "scan: no master $twin for [$inst getName]"
      }
      lappend pairs [list $inst $master]
    }
  }
  return $pairs
}

# Area in um2 that the swap adds
proc scan_area_delta {} {
  set delta 0
  foreach pair [scan_candidates] {
    lassign $pair inst twin
    set delta [expr {$delta + [$twin getArea] - [[$inst getMaster] getArea]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($delta) / ($micron * $micron)}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Replace every flop by its scan twin under the same name, with the scan
# enable on SE. SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach pair [scan_candidates] {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      set iterm [$scan findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan: $twin has no pin $pin for $name"
      }
      $iterm connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ni {NONE UNPLACED}} {
      $scan setOrient $orient
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set block [ord::get_db_block]
    $iterm connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  return [$iterm getNet]
}

# Order the scan flops into chains by placement: equal strips from west to
# east, each run from the port edge down its west half and back up its east
# half. Returns one list of instances per chain.
proc scan_order {chains max_length sync_pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[inst_centre $inst]]
    }
  }
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    error "scan: $count flops exceed $chains chains of $max_length"
  }
  set flops [lsort -integer -index 1 $flops]

  set ordered {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set chain_flops [lmap item [concat $down $up] {lindex $item 0}]

    # Never end on a synchronizer's first stage: move the last other flop to the end
    set last [expr {[llength $chain_flops] - 1}]
    if {[regexp -- $sync_pattern [[lindex $chain_flops end] getName]]} {
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp -- $sync_pattern [[lindex $chain_flops $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $chain holds synchronizer stages only"
      }
      set moved [lindex $chain_flops $index]
      set chain_flops [linsert [lreplace $chain_flops $index $index] end $moved]
    }
    lappend ordered $chain_flops
  }
  return $ordered
}

# Wire each chain from scan_in[k] through SI and QN to scan_out[k]. Every
# SDFH inverts, so a chain of odd length ends in an inverter and one of even
# length in a buffer, and each port then sees its input unchanged.
proc scan_stitch {chains in_port out_port buffer inverter report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $report w]
  set lengths {}
  set index 0
  foreach chain_flops $chains {
    set net [port_net "$in_port\[$index\]"]
    foreach inst $chain_flops {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # Take the scan output off its placeholder, and drop a tie cell left with no load
    set bterm [$block findBTerm "$out_port\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }

    set length [llength $chain_flops]
    set cell [expr {$length % 2 ? $inverter : $buffer}]
    lassign $cell master_name in_pin out_pin
    set end [odb::dbInst_create $block [$db findMaster $master_name] "scan_end_$index"]
    [$end findITerm $in_pin] connect $net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$end findITerm $out_pin] connect $out_net
    $bterm connect $out_net
    set last [lindex $chain_flops end]
    $end setOrigin {*}[$last getOrigin]
    $end setPlacementStatus PLACED

    puts $file "chain $index length $length in $in_port\[$index\] out $out_port\[$index\] end $master_name"
    foreach inst $chain_flops {
      puts $file "  [$inst getName]"
    }
    lappend lengths $length
    incr index
  }
  close $file
  return $lengths
}
