name,figure,value
heron_cec,bench_latency_cycles,57
heron_cec,bench_latency_spread_cycles,0
heron_cec,bench_symbol_cycles,35840
heron_cec,cell_area_um2,13884.5
heron_cec,core_area_um2,63452.4
heron_cec,die_area_um2,65656.4
heron_cec,excepted_endpoints,0
heron_cec,exceptions,1
heron_cec,hold_slack_ns,0.00642
heron_cec,period_ns,0.889
heron_cec,power_mw,105.517
heron_cec,setup_slack_ns,0.014098
heron_cec,synth_cells,81179
heron_cec,timed_endpoints,83972
heron_cec,wire_length_um,639770
heron_cec_eco,bench_latency_cycles,57
heron_cec_eco,bench_latency_spread_cycles,0
heron_cec_eco,bench_symbol_cycles,35840
heron_cec_eco,cell_area_um2,13930.3
heron_cec_eco,core_area_um2,63452.4
heron_cec_eco,die_area_um2,65656.4
heron_cec_eco,excepted_endpoints,0
heron_cec_eco,exceptions,1
heron_cec_eco,hold_slack_ns,0.00642
heron_cec_eco,period_ns,0.889
heron_cec_eco,power_mw,105.635
heron_cec_eco,setup_slack_ns,0.013316
heron_cec_eco,synth_cells,81109
heron_cec_eco,timed_endpoints,84147
heron_cec_eco,wire_length_um,644073
heron_cec_eco2,bench_latency_cycles,57
heron_cec_eco2,bench_latency_spread_cycles,0
heron_cec_eco2,bench_symbol_cycles,35840
heron_cec_eco2,cell_area_um2,13930.5
heron_cec_eco2,core_area_um2,63452.4
heron_cec_eco2,die_area_um2,65656.4
heron_cec_eco2,excepted_endpoints,0
heron_cec_eco2,exceptions,1
heron_cec_eco2,hold_slack_ns,0.00642
heron_cec_eco2,period_ns,0.889
heron_cec_eco2,power_mw,105.635
heron_cec_eco2,setup_slack_ns,0.013511
heron_cec_eco2,synth_cells,81255
heron_cec_eco2,timed_endpoints,84147
heron_cec_eco2,wire_length_um,644070
