# Kit loading

# Return the files of the kit copy that match a pattern, and stop if there are none
proc kit_files {pattern} {
  set files [lsort [glob -nocomplain -directory $::env(KIT) {*}$pattern]]
  set files [lsearch -all -inline -not -glob $files *FAKE*]
  if {[llength $files] == 0} {
    error "kit: nothing matches $pattern under $::env(KIT)"
  }
  return $files
}

# Read the technology, cell and macro layouts
proc read_kit_lef {} {
  foreach lef [kit_files lef/asap7_tech_*.lef] {
    read_lef $lef
  }
  foreach vt {R L} {
    read_lef [kit_files lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  foreach macro $::kit_macros {
    read_lef [kit_files lef/$macro.lef]
  }
}

# Read the layouts and the timing views of one corner (SS, TT or FF)
proc read_kit {{corner SS}} {
  read_kit_lef

  # Read the cells first, because the first library sets the time unit (ps)
  foreach vt {RVT LVT} {
    foreach lib [kit_files lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
  foreach macro $::kit_macros {
    read_liberty [kit_files lib/NLDM/$macro.lib]
  }
}

# Set the platform's wire values and bar the cells that synthesis bars too.
# Scan flops stay free, so that repair can size the swapped SDFH cells.
proc kit_wires_and_dont_use {} {
  source $::env(KIT)/setRC.tcl
  set_dont_use [kit_dont_use]
}

proc kit_dont_use {} {
  set patterns {}
  set file [open $::env(KIT_DONT_USE)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && $line ne "SDF*"} {
      lappend patterns $line
    }
  }
  close $file
  return $patterns
}

set kit_macros {fakeregfile_128x64}
set kit_site   asap7sc7p5t
set kit_tap    TAPCELL_ASAP7_75t_R
