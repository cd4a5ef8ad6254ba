# fis_bank, scan shift

# Core clock (times in ps and loads in fF, as in the ASAP7 Liberty)
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {core_rst_n req_valid req_data* cfg_window* scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 4000 $inputs

set outputs [get_ports {rsp_valid rsp_verdict* rsp_exp_valid rsp_exp_data* init_done scan_out*}]
set_output_delay {*}$core -max 4000 $outputs

# Minimum delays. Shift mode times no path from a functional input, so those
# keep 0. The results keep the hold need of the top's merge registers, from
# flat timing at FF.
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -min -20 [get_ports {rsp_valid rsp_verdict* rsp_exp_valid rsp_exp_data* init_done}]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
