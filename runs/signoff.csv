name,figure,value
vrob_lane,bench_cycles,3173
vrob_lane,bench_full_uop_rate,3
vrob_lane,bench_restart_latency,12
vrob_lane,bench_retire_latency,6
vrob_lane,bench_retire_rate,4
vrob_lane,cell_area_um2,4305.44
vrob_lane,core_area_um2,9030.27
vrob_lane,die_area_um2,9517.82
vrob_lane,excepted_endpoints,0
vrob_lane,exceptions,2
vrob_lane,hold_slack_ns,0.007525
vrob_lane,period_ns,1.25
vrob_lane,power_mw,9.11945
vrob_lane,setup_slack_ns,0.004582
vrob_lane,synth_cells,26349
vrob_lane,timed_endpoints,17696
vrob_lane,wire_length_um,294053
