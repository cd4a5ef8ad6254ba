# Floorplan procedures

# Expand a port such as data[7:0] into its bits in the order written
proc expand_bus {spec} {
  if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $spec -> name first last]} {
    return [list $spec]
  }
  set step [expr {$first >= $last ? -1 : 1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Snap a length in database units to offset + k * pitch
proc snap {value pitch offset {mode nearest}} {
  set steps [expr {double($value - $offset) / $pitch}]
  switch $mode {
    up      { set k [expr {int(ceil($steps - 1e-9))}] }
    down    { set k [expr {int(floor($steps + 1e-9))}] }
    default { set k [expr {int(round($steps))}] }
  }
  return [expr {$offset + $k * $pitch}]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Items of the first list that the second lacks
proc list_difference {first second} {
  set result {}
  foreach item $first {
    if {$item ni $second} {
      lappend result $item
    }
  }
  return $result
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: no site $name"
}

# Instances of one master, found in the netlist
proc find_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Way, pair and half of each macro, read from its hierarchical name by the
# patterns of the settings (each with one group) and checked for duplicates
proc macro_roles {master patterns} {
  set roles [dict create]
  set seen [dict create]
  foreach inst [find_instances $master] {
    set name [$inst getName]
    set role {}
    foreach field {way pair half} {
      lassign [dict get $patterns $field] pattern names
      if {![regexp -- $pattern $name -> word]} {
        error "floorplan: no $field in macro name $name"
      }
      lappend role [expr {[dict size $names] ? [dict get $names $word] : $word}]
    }
    if {[dict exists $seen $role]} {
      error "floorplan: $name and [dict get $seen $role] both read as $role"
    }
    dict set seen $role $name
    dict set roles $name $role
  }
  if {[dict size $roles] == 0} {
    error "floorplan: no instance of $master"
  }
  return $roles
}

# Centre of a master's first signal pin, in database units
proc first_pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "floorplan: [$master getName] has no signal pin"
}

# Track grid of a layer as {offset pitch} along x (vertical layers) or y
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  return [list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]]
}

# Place ports in the given order along one die edge, spread evenly and on tracks
proc place_edge_pins {ports edge layer keepout} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [track_grid $layer] offset pitch
  if {$edge in {north south}} {
    set low [expr {[$die xMin] + [dbu $keepout]}]
    set high [expr {[$die xMax] - [dbu $keepout]}]
  } else {
    set low [expr {[$die yMin] + [dbu $keepout]}]
    set high [expr {[$die yMax] - [dbu $keepout]}]
  }
  set count [llength $ports]
  set step [expr {double($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins need [expr {2 * $count}] tracks on $layer, the edge has [expr {($high - $low) / $pitch}]"
  }

  # Size the pin to the layer's least width and area
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
  set pin_width [$tech_layer getWidth]
  set pin_length [snap [expr {[$tech_layer getArea] / $pin_width}] $grid 0 up]
  set inset [expr {$pin_length / 2}]
  if {$edge in {north south}} {
    set size [list [um $pin_width] [um $pin_length]]
  } else {
    set size [list [um $pin_length] [um $pin_width]]
  }

  set previous -1
  set index 0
  foreach port $ports {
    set along [snap [expr {$low + ($index + 0.5) * $step}] $pitch $offset]
    if {$along <= $previous + $pitch} {
      set along [expr {$previous + 2 * $pitch}]
    }
    set previous $along
    switch $edge {
      north { set location [list [um $along] [um [expr {[$die yMax] - $inset}]]] }
      south { set location [list [um $along] [um [expr {[$die yMin] + $inset}]]] }
      east  { set location [list [um [expr {[$die xMax] - $inset}]] [um $along]] }
      west  { set location [list [um [expr {[$die xMin] + $inset}]] [um $along]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}
