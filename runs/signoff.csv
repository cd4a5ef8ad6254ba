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
