# fis_slice, scan shift

# Clocks (times in ps and loads in fF, as in the ASAP7 Liberty)
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 34 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Shift mode: scan enable on and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 40% of its clock's shift period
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

# core_clk
set core_inputs [get_ports [concat core_rst_n hdr_valid hdr_data* vrd_ready exp_ready pt_in_* scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat hdr_ready vrd_valid vrd_data* exp_valid exp_data* pt_out_* $core_scan_out]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# The core reset pin is asynchronous in shift as well, and only the two-stage
# synchronizer samples it, so it has no edge to hold against. Bound its path
# to one shift period and leave hold unchecked, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Leave the asynchronous core reset's hold unchecked
set_false_path -hold -from [get_ports core_rst_n]

# apb_clk
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[47]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[47]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between core_clk and apb_clk
# The tester may run the two shift clocks from unrelated sources, so the
# functional crossings stay asynchronous here too. Bound each to one shift
# period and leave hold unchecked, because the clocks have no phase relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Bound the APB to core crossings to one shift period as well
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Leave hold unchecked from core to APB, the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Leave hold unchecked from APB to core for the same reason
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
