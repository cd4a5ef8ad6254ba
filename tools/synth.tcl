# Synthesis of one level

# Take the settings as name and value pairs
array set option {params {} blackboxes {} resets {} threads 8}
array set option $argv
foreach key {top rtl sdc netlist reports libs macro_libs lefs dont_use rc} {
  if {![info exists option($key)]} {
    error "synth.tcl: no value for $key"
  }
}
file mkdir $option(reports)
puts "synth: $option(top) with $option(threads) threads"

set_thread_count $option(threads)

# Read the cells first, since the first library sets the units, and the macros last
read_liberty {*}$option(libs)
read_liberty {*}$option(macro_libs)
read_lef {*}$option(lefs)
flow_source $option(rc)

# Bar what the kit marks
set barred {}
set list [open $option(dont_use)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend barred $line
  }
}
close $list
set_dont_use $barred
puts "synth: [llength $barred] dont-use patterns"

# Keep every register of the RTL under its own name and polarity, for the
# equivalence check and the register-level checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset pins, so that power-up values are judged against them
if {[llength $option(resets)]} {
  set_reset_inputs $option(resets)
}

# Keep each unit apart, built in place, so that cells carry their unit's path
set_keep_hierarchy -all -in_place

# Read the RTL
set rtl_options [list -top $option(top)]
foreach param $option(params) {
  lappend rtl_options -parameter $param
}
foreach box $option(blackboxes) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$option(rtl)

# Read the constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $option(sdc)

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $option(reports)/stages

# Write the reports
report_results > $option(reports)/results.txt
report_cell_usage > $option(reports)/cells.txt
report_cell_usage -flat > $option(reports)/cells_flat.txt
report_checks -path_count 10 -digits 1 > $option(reports)/timing.txt
report_estimate -path_count 4 > $option(reports)/estimate.txt
report_check_types > $option(reports)/design_rules.txt
report_self_check > $option(reports)/self_check.txt
write_register_record -flat $option(reports)/registers.tsv

# Print the figures of the run
set file [open $option(reports)/results.txt]
set figures [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(cells|registers|area|worst slack) (\S+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $file
puts "synth: [dict get $figures cells] cells, [dict get $figures registers] registers, area [dict get $figures area] um2"
puts "synth: worst setup slack [format %.1f [dict get $figures {worst slack}]] ps with ideal clocks and fan-out wires"

write_netlist -flat -paths $option(netlist)

# Drop parameter values from black-box instances, which the layout's Verilog
# reader refuses; a hardened block is built at its defaults
if {[llength $option(blackboxes)]} {
  set file [open $option(netlist)]
  set text [read $file]
  close $file
  set dropped 0
  foreach box $option(blackboxes) {
    incr dropped [regsub -all "\n(\\s*$box) #\\((\\.\\w+\\(\[^()\]*\\)(, *)?)+\\)" $text "\n\\1" text]
  }
  set file [open $option(netlist) w]
  puts -nonewline $file $text
  close $file
  puts "synth: dropped the parameter values of $dropped black-box instances"
}
puts "synth: wrote $option(netlist)"
