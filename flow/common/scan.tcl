# Scan swap and stitching

# Scan flop that replaces a flop master, or "" when the master is no flop
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN?x([0-9])_(ASAP7_75t_[RL])$} $master_name -> size suffix]} {
    return SDFHx${size}_$suffix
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
    set master [$inst getMaster]
    set delta [expr {$delta + [$twin getArea] - [$master getArea]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($delta) / ($dbu * $dbu)}]
}
