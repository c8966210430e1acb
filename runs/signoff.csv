name,figure,value
hagetmau_ecu,bench_clean_latency_cycles,8
hagetmau_ecu,bench_corrected_line_cycles,16
hagetmau_ecu,bench_line_cycles,2
hagetmau_ecu,bench_trial_engines,4
hagetmau_ecu,cell_area_um2,12120.9
hagetmau_ecu,core_area_um2,32854.7
hagetmau_ecu,corrected_line_rate,1
hagetmau_ecu,die_area_um2,33660
hagetmau_ecu,excepted_endpoints,312
hagetmau_ecu,exceptions,16
hagetmau_ecu,hold_slack_ns,0.004394
hagetmau_ecu,max_delays_ns,1
hagetmau_ecu,period_ns,1
hagetmau_ecu,power_mw,47.8012
hagetmau_ecu,setup_slack_ns,0.041934
hagetmau_ecu,synth_cells,64199
hagetmau_ecu,timed_endpoints,93831
hagetmau_ecu,wire_length_um,725145
