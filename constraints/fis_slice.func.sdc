# fis_slice, functional mode

# Stop unless a speed grade's constraints (grade_893mhz.sdc or
# grade_1ghz.sdc) were read first
if {![info exists ::core_period]} {
  error "fis_slice.func.sdc: core_period is not set; read a speed grade's constraints first"
}

# Core port budgets as shares of the period
set header_budget [expr {0.45 * $::core_period}]
set verdict_budget [expr {0.40 * $::core_period}]
set export_budget [expr {0.35 * $::core_period}]
set through_budget [expr {0.50 * $::core_period}]
set test_budget [expr {0.40 * $::core_period}]

# Clocks (times in ps and loads in fF, as in the ASAP7 Liberty)
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 34 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Functional mode: scan shift off and every clock gate under its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its own arcs carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Scan chain 47 belongs to the APB domain and the others to the core domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk: headers
set_input_delay {*}$core -max $header_budget [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$core -max $header_budget [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# core_clk: verdicts
set_input_delay {*}$core -max $verdict_budget [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]
set_output_delay {*}$core -max $verdict_budget [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data*}]

# core_clk: export records
set_input_delay {*}$core -max $export_budget [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]
set_output_delay {*}$core -max $export_budget [get_ports {exp_valid exp_data*}]
set_output_delay {*}$core -min 0 [get_ports {exp_valid exp_data*}]

# core_clk: pass-through
set_input_delay {*}$core -max $through_budget [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max $through_budget [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# core_clk: test ports at 40% of the period
set_input_delay {*}$core -max $test_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# core_clk: reset
set_input_delay {*}$core 0 [get_ports core_rst_n]
# The core reset pin is asynchronous and only the two-stage synchronizer
# samples it, so it has no edge to meet. Bound its path to one core period
# instead, which keeps the route from the south edge to the synchronizer short,
# and leave hold unchecked.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# apb_clk: APB slave and its reset
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# apb_clk: test ports at 40% of the period
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[47]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[47]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[47]}]

# Crossings between core_clk and apb_clk
# Every crossing is a four-phase handshake whose data word is held in a
# register of the sending domain while the request is up, and the receiver
# samples it at least two of its own edges after the request. Bound each
# crossing path to one core period, the shorter clock, so that every bit of
# the word settles before it is sampled, and leave hold unchecked because the
# two clocks have no phase relation.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
