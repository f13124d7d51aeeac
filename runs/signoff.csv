name,figure,value
coronet_pua,bench_cycles_per_sector,1024
coronet_pua,bench_workload_end_ns,27318
coronet_pua,bench_workload_start_ns,15
coronet_pua,cell_area_um2,4139.55
coronet_pua,core_area_um2,20918.2
coronet_pua,die_area_um2,21760.1
coronet_pua,excepted_endpoints,17672
coronet_pua,exceptions,18
coronet_pua,hold_slack_ns,0.01237
coronet_pua,max_delays_ns,2.987
coronet_pua,period_ns,1.111
coronet_pua,power_mw,73.0023
coronet_pua,setup_slack_ns,0.069125
coronet_pua,synth_cells,21412
coronet_pua,timed_endpoints,19778
coronet_pua,wire_length_um,222651
coronet_pua_eco1,bench_cycles_per_sector,1024
coronet_pua_eco1,bench_workload_end_ns,27318
coronet_pua_eco1,bench_workload_start_ns,15
coronet_pua_eco1,cell_area_um2,4151.93
coronet_pua_eco1,core_area_um2,20918.2
coronet_pua_eco1,die_area_um2,21760.1
coronet_pua_eco1,excepted_endpoints,17724
coronet_pua_eco1,exceptions,18
coronet_pua_eco1,hold_slack_ns,0.01237
coronet_pua_eco1,max_delays_ns,2.987
coronet_pua_eco1,period_ns,1.111
coronet_pua_eco1,power_mw,73.0289
coronet_pua_eco1,setup_slack_ns,0.06897
coronet_pua_eco1,synth_cells,21476
coronet_pua_eco1,timed_endpoints,19830
coronet_pua_eco1,wire_length_um,223348
