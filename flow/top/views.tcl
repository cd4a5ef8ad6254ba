# Top hand-off views

source $::env(ROOT)/flow/top/backend.tcl

set view $::env(VIEW)
set views [file join $out views]
set reports [file join $views reports]
file mkdir $reports

if {$view eq "abstract"} {
  read_db [file join $out 10_final.odb]

  # Block every layer that the top uses, M1 to M9, so that the chip routes
  # nothing over the block
  write_abstract_lef -bloat_occupied_layers [file join $views fis_slice.lef]
  write_verilog -remove_cells $physical_cells [file join $views fis_slice.v]
  puts "views: fis_slice.lef and fis_slice.v"
  exit
}

# Time one corner alone in this session, so that its model keeps its own
# clock-to-output. The constraints are the views' copy without the port
# driver, which the model would otherwise count into every arc.
set corner [dict get {SS slow TT typical FF fast} $view]
set clock_tree_built 1
load_stage 10_final [list $corner]
read_spef -corner $corner [file join $out 10_final.spef]

write_timing_model -scene $corner -library_name fis_slice_$view -cell_name fis_slice \
  [file join $views fis_slice_$view.lib]
report_stage views_$view [list $corner] [list clock_slew_ps [clock_slew_ps $corner]]
puts "views: fis_slice_$view.lib"
