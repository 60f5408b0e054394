name,figure,value
vrob,bench_cycles,3173
vrob,bench_full_uop_rate,3
vrob,bench_restart_latency,12
vrob,bench_retire_latency,6
vrob,bench_retire_rate,4
vrob,cell_area_um2,3048.12
vrob,core_area_um2,127335
vrob,die_area_um2,129004
vrob,excepted_endpoints,8
vrob,exceptions,6
vrob,hold_slack_ns,0.010058
vrob,max_delays_ns,1.25
vrob,period_ns,1.25
vrob,power_mw,85.3451
vrob,setup_slack_ns,0.026148
vrob,synth_cells,16273
vrob,timed_endpoints,21228
vrob,wire_length_um,423859
vrob_head_timer,bench_cycles,3173
vrob_head_timer,bench_full_uop_rate,3
vrob_head_timer,bench_restart_latency,12
vrob_head_timer,bench_retire_latency,6
vrob_head_timer,bench_retire_rate,4
vrob_head_timer,cell_area_um2,3098.08
vrob_head_timer,core_area_um2,127335
vrob_head_timer,die_area_um2,129004
vrob_head_timer,excepted_endpoints,8
vrob_head_timer,exceptions,6
vrob_head_timer,hold_slack_ns,0.005219
vrob_head_timer,max_delays_ns,1.25
vrob_head_timer,period_ns,1.25
vrob_head_timer,power_mw,85.4086
vrob_head_timer,setup_slack_ns,0.029294
vrob_head_timer,synth_cells,16443
vrob_head_timer,timed_endpoints,21412
vrob_head_timer,wire_length_um,430410
vrob_lane,bench_cycles,3173
vrob_lane,bench_full_uop_rate,3
vrob_lane,bench_restart_latency,12
vrob_lane,bench_retire_latency,6
vrob_lane,bench_retire_rate,4
vrob_lane,cell_area_um2,4245.54
vrob_lane,core_area_um2,9030.27
vrob_lane,die_area_um2,9517.82
vrob_lane,excepted_endpoints,0
vrob_lane,exceptions,2
vrob_lane,hold_slack_ns,0.011493
vrob_lane,period_ns,1.25
vrob_lane,power_mw,9.23275
vrob_lane,setup_slack_ns,0.026848
vrob_lane,synth_cells,26543
vrob_lane,timed_endpoints,17932
vrob_lane,wire_length_um,284984
