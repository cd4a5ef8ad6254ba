name,figure,value
fis_bank,bench_cycles,20517
fis_bank,bench_header_rate_permille,1000
fis_bank,bench_verdict_latency,9
fis_bank,cell_area_um2,1892.31
fis_bank,core_area_um2,9761.02
fis_bank,die_area_um2,10197.9
fis_bank,excepted_endpoints,0
fis_bank,exceptions,4
fis_bank,hold_slack_ns,0.008213
fis_bank,period_ns,1.12
fis_bank,power_mw,33.3735
fis_bank,setup_slack_ns,0.080857
fis_bank,synth_cells,10519
fis_bank,timed_endpoints,13750
fis_bank,wire_length_um,150138
fis_bank_1ghz,bench_cycles,20517
fis_bank_1ghz,bench_header_rate_permille,1000
fis_bank_1ghz,bench_verdict_latency,9
fis_bank_1ghz,cell_area_um2,1892.31
fis_bank_1ghz,core_area_um2,9761.02
fis_bank_1ghz,die_area_um2,10197.9
fis_bank_1ghz,excepted_endpoints,0
fis_bank_1ghz,exceptions,4
fis_bank_1ghz,hold_slack_ns,0.008213
fis_bank_1ghz,period_ns,1
fis_bank_1ghz,power_mw,37.0725
fis_bank_1ghz,setup_slack_ns,0.020857
fis_bank_1ghz,synth_cells,10519
fis_bank_1ghz,timed_endpoints,13750
fis_bank_1ghz,wire_length_um,150138
fis_slice,bench_cycles,20517
fis_slice,bench_header_rate_permille,1000
fis_slice,bench_verdict_latency,9
fis_slice,cell_area_um2,6756.39
fis_slice,core_area_um2,39843.2
fis_slice,die_area_um2,62817.7
fis_slice,excepted_endpoints,1136
fis_slice,exceptions,16
fis_slice,hold_slack_ns,0.01128
fis_slice,max_delays_ns,11.12
fis_slice,period_ns,1.12
fis_slice,power_mw,157.86
fis_slice,setup_slack_ns,0.1093
fis_slice,synth_cells,28154
fis_slice,timed_endpoints,46846
fis_slice,wire_length_um,703806
fis_slice_1ghz,bench_cycles,20517
fis_slice_1ghz,bench_header_rate_permille,1000
fis_slice_1ghz,bench_verdict_latency,9
fis_slice_1ghz,cell_area_um2,6756.39
fis_slice_1ghz,core_area_um2,39843.2
fis_slice_1ghz,die_area_um2,62817.7
fis_slice_1ghz,excepted_endpoints,1136
fis_slice_1ghz,exceptions,16
fis_slice_1ghz,hold_slack_ns,0.01128
fis_slice_1ghz,max_delays_ns,11
fis_slice_1ghz,period_ns,1
fis_slice_1ghz,power_mw,175.452
fis_slice_1ghz,setup_slack_ns,0.0433
fis_slice_1ghz,synth_cells,28154
fis_slice_1ghz,timed_endpoints,46846
fis_slice_1ghz,wire_length_um,703806
fis_slice_eco,bench_cycles,20517
fis_slice_eco,bench_header_rate_permille,1000
fis_slice_eco,bench_verdict_latency,9
fis_slice_eco,cell_area_um2,5688.56
fis_slice_eco,core_area_um2,16868.7
fis_slice_eco,die_area_um2,62817.7
fis_slice_eco,excepted_endpoints,1136
fis_slice_eco,exceptions,16
fis_slice_eco,hold_slack_ns,0.012475
fis_slice_eco,max_delays_ns,11.12
fis_slice_eco,period_ns,1.12
fis_slice_eco,power_mw,156.557
fis_slice_eco,setup_slack_ns,0.077974
fis_slice_eco,synth_cells,21405
fis_slice_eco,timed_endpoints,41890
fis_slice_eco,wire_length_um,638405
