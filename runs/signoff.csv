name,figure,value
hagetmau_ecu,bench_clean_latency_cycles,8
hagetmau_ecu,bench_corrected_line_cycles,16
hagetmau_ecu,bench_line_cycles,2
hagetmau_ecu,bench_trial_engines,4
hagetmau_ecu,cell_area_um2,12078.1
hagetmau_ecu,core_area_um2,32854.7
hagetmau_ecu,corrected_line_rate,1
hagetmau_ecu,die_area_um2,33660
hagetmau_ecu,excepted_endpoints,312
hagetmau_ecu,exceptions,16
hagetmau_ecu,hold_slack_ns,0.005088
hagetmau_ecu,max_delays_ns,1
hagetmau_ecu,period_ns,1
hagetmau_ecu,power_mw,48.2425
hagetmau_ecu,setup_slack_ns,0.00843
hagetmau_ecu,synth_cells,64232
hagetmau_ecu,timed_endpoints,94065
hagetmau_ecu,wire_length_um,707919
