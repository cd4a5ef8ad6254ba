# fis_bank, functional mode

# Stop unless a speed grade's constraints (grade_893mhz.sdc or
# grade_1ghz.sdc) were read first
foreach name {core_period bank_request_top bank_result_top} {
  if {![info exists ::$name]} {
    error "fis_bank.func.sdc: $name is not set; read a speed grade's constraints first"
  }
}

# Core clock (times in ps and loads in fF, as in the ASAP7 Liberty)
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Port budgets from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every bank port is registered on both sides of the boundary, and the two
# sides of each path share one period less setup uncertainty (1086 ps at
# 893 MHz, 966 ps at 1 GHz). The delays below are the top's share, and the
# bank keeps the rest. Each side gets its own estimated need at SS plus half
# of what is left:
#
#   request  top:  clk-to-Q 100 + 150 um buffered 200 + branch to four banks 50 = 350
#            bank: port buffer 60 + 30 um and setup 40                           = 100
#            893 MHz: spare 1086 - 450 = 636, so the top gets 668, the bank 418
#            1 GHz:   spare  966 - 450 = 516, so the top gets 608, the bank 358
#   result   bank: clk-to-Q 100 + port buffer 60 + 10 um 10                      = 170
#            top:  150 um buffered 200 + OR of two banks 45 + merge select 45
#                  + setup 10                                                    = 300
#            893 MHz: spare 1086 - 470 = 616, so the bank gets 478, the top 608
#            1 GHz:   spare  966 - 470 = 496, so the bank gets 418, the top 548

# The minimum delays come from flat timing of the routed top at FF, in both
# modes, with both sides of every net across the bank's edge. On the first
# layout of release 1.2, built with release 1.1's minimums, the earliest
# request reached a bank 4.7 ps after its mean register clock, and the bank
# counts on 2 ps before it. The top's merge registers needed each result
# 22.2 ps after that clock at the earliest, and the bank keeps 29. Both
# leave about 7 ps for later changes at the top, as in release 1.1, which
# read 16.7 and 13.2 ps.

# Request, configuration and reset from the top's registers
set request_ports [get_ports {core_rst_n req_valid req_data* cfg_window*}]
set_input_delay {*}$core -max $::bank_request_top $request_ports
set_input_delay {*}$core -min -2 $request_ports

# Result and status to the top's merge and status registers
set result_ports [get_ports {rsp_valid rsp_verdict* rsp_exp_valid rsp_exp_data* init_done}]
set_output_delay {*}$core -max $::bank_result_top $result_ports
set_output_delay {*}$core -min -29 $result_ports

# Test ports at 40% of the period, as the top's scan ports. The top's last
# scan flop launches into a bank 13.1 ps after the mean clock at FF at the
# earliest, so their minimum stays 0.
set test_budget [expr {0.40 * $::core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
