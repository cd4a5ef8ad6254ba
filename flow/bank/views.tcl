# Bank hand-off views

source $::env(ROOT)/flow/bank/backend.tcl

set view $::env(VIEW)
set views [file join $out views]
file mkdir $views
set view_sdc [file join $views fis_bank.sdc]

# Copy the constraints without set_driving_cell. The timing model would count
# the clock port's driver into every arc, and the top drives the pins itself.
proc write_view_sdc {source target} {
  set file [open $source]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set file [open $target w]
  puts -nonewline $file [join $kept \n]
  close $file
}

if {$view eq "abstract"} {
  write_view_sdc $::env(BANK_SDC) $view_sdc
  read_db [file join $out 10_final.odb]

  # Block the layers that the bank uses, so that the top routes over it on M7 and up
  write_abstract_lef -bloat_occupied_layers [file join $views fis_bank.lef]
  write_verilog -remove_cells $physical_cells [file join $views fis_bank.v]
  puts "views: fis_bank.lef, fis_bank.v and fis_bank.sdc"
  exit
}

# One corner alone in this session, so that its model has its own clock-to-output
set corner [dict get {SS slow TT typical FF fast} $view]
set clock_tree_built 1
load_stage [file join $out 10_final.odb] [list $corner] $view_sdc
read_spef [file join $out 10_final.spef]

write_timing_model -scene $corner -library_name fis_bank_$view -cell_name fis_bank \
  [file join $views fis_bank_$view.lib]
report_stage views_$view [list $corner] [list clock_slew_ps [clock_slew_ps]]
puts "views: fis_bank_$view.lib"
