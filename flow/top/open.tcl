# Top views and saved stages

# Read the kit at the slow corner, the bank's abstract and its slow timing
# view. Before the bank has a timing view the banks are black boxes, and a
# stage that times the top stops unless BANK_LIB_REQUIRED is 0.
proc read_top_views {} {
  read_kit SS
  read_lef $::env(BANK_LEF)
  if {[file exists $::env(BANK_LIB)]} {
    read_liberty $::env(BANK_LIB)
  } elseif {$::env(BANK_LIB_REQUIRED)} {
    error "open: no bank timing view $::env(BANK_LIB)"
  } else {
    puts "open: no bank timing view yet, so paths into and out of the banks are not timed"
  }
  kit_wires_and_dont_use

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open a saved stage with its constraints and routing layers
proc open_top_stage {stage} {
  read_top_views
  read_db $::env(OUT)/$stage.odb
  read_sdc $::env(TOP_SDC)
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
