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

# Inputs that the constraints bound with set_max_delay -ignore_clock_latency
proc latency_free_inputs {sdc} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set ports {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_delay\M.*-ignore_clock_latency\M.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend ports {*}$names
    }
  }
  return [lsort -unique $ports]
}

set model [file join $views fis_slice_$view.propagated.lib]
write_timing_model -scene $corner -library_name fis_slice_$view -cell_name fis_slice $model
report_stage views_$view [list $corner] [list clock_slew_ps [clock_slew_ps $corner]]
puts "views: [file tail $model]"

# A setup arc of the model is the data delay less the capture register's clock
# latency inside the block. For an input whose bound ignores clock latency,
# that arc reads the latency (about 250 ps at SS) better than the bound
# allows. Those inputs take their arcs from a second model of this session
# with ideal clocks, whose transition is the largest at the clock pins of the
# registers that the inputs reach, so that the arc is the data delay and the
# setup time alone.
set ports [latency_free_inputs $::env(TOP_SDC)]
set slew 0.0
foreach port $ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "views: FAIL no timed path from $port"
    exit 1
  }
  foreach path $paths {
    set pin [get_property $path endpoint_clock_pin]
    with_output_to_variable text {report_slews -scenes $corner $pin}
    set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
    if {![llength $values]} {
      puts "views: FAIL no transition read at [get_full_name $pin]"
      exit 1
    }
    foreach {- value} $values {
      set slew [expr {max($slew, $value)}]
    }
    puts "views: $port reaches [get_full_name [get_property $path endpoint]]"
  }
}
set file [open [file join $views fis_slice_$view.ideal_ports.txt] w]
puts $file [join $ports \n]
close $file
if {[llength $ports]} {
  unset_propagated_clock [all_clocks]
  set_clock_transition $slew [all_clocks]
  write_timing_model -scene $corner -library_name fis_slice_$view -cell_name fis_slice \
    [file join $views fis_slice_$view.ideal.lib]
  puts [format "views: fis_slice_$view.ideal.lib with ideal clocks of %.1f ps transition for %s" $slew [join $ports]]
}
