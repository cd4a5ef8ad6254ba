name,figure,value
fis_bank,bench_cycles,20517
fis_bank,bench_header_rate_permille,1000
fis_bank,bench_verdict_latency,9
fis_bank,cell_area_um2,2038.21
fis_bank,core_area_um2,9761.02
fis_bank,die_area_um2,10197.9
fis_bank,excepted_endpoints,0
fis_bank,exceptions,4
fis_bank,hold_slack_ns,0.011361
fis_bank,period_ns,1.12
fis_bank,power_mw,33.8082
fis_bank,setup_slack_ns,0.03365
fis_bank,synth_cells,10535
fis_bank,timed_endpoints,13750
fis_bank,wire_length_um,169793
fis_slice,bench_cycles,20517
fis_slice,bench_header_rate_permille,1000
fis_slice,bench_verdict_latency,9
fis_slice,cell_area_um2,6132.17
fis_slice,core_area_um2,16868.7
fis_slice,die_area_um2,62817.7
fis_slice,excepted_endpoints,1135
fis_slice,exceptions,15
fis_slice,hold_slack_ns,0.003209
fis_slice,max_delays_ns,11.12
fis_slice,period_ns,1.12
fis_slice,power_mw,157.293
fis_slice,setup_slack_ns,0.088349
fis_slice,synth_cells,21355
fis_slice,timed_endpoints,41862
fis_slice,wire_length_um,612526
