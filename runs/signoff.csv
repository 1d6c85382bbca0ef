name,figure,value
tpg_part,bench_cycles_per_crossing,2
tpg_part,bench_plain_latency_cycles,9
tpg_part,bench_tot_latency_cycles,13
tpg_part,bench_workload_end_ns,113502
tpg_part,bench_workload_start_ns,84913.9
tpg_part,cell_area_um2,108354
tpg_part,core_area_um2,205510
tpg_part,die_area_um2,210718
tpg_part,excepted_endpoints,0
tpg_part,exceptions,6
tpg_part,hold_slack_ns,0.100863
tpg_part,period_ns,13.333
tpg_part,power_mw,8.13602
tpg_part,setup_slack_ns,0.538903
tpg_part,synth_cells,9625
tpg_part,timed_endpoints,13977
tpg_part,wire_length_um,474862
