name,figure,value
coronet_pua,bench_cycles_per_sector,1024
coronet_pua,bench_workload_end_ns,27318
coronet_pua,bench_workload_start_ns,15
coronet_pua,cell_area_um2,4413.12
coronet_pua,core_area_um2,20918.2
coronet_pua,die_area_um2,21760.1
coronet_pua,excepted_endpoints,19218
coronet_pua,exceptions,18
coronet_pua,hold_slack_ns,0.008532
coronet_pua,max_delays_ns,2.987
coronet_pua,period_ns,1.111
coronet_pua,power_mw,73.4177
coronet_pua,setup_slack_ns,0.164906
coronet_pua,synth_cells,22804
coronet_pua,timed_endpoints,21369
coronet_pua,wire_length_um,235119
coronet_pua_1ghz,bench_cycles_per_sector,1024
coronet_pua_1ghz,bench_workload_end_ns,24589
coronet_pua_1ghz,bench_workload_start_ns,14
coronet_pua_1ghz,cell_area_um2,4413.12
coronet_pua_1ghz,core_area_um2,20918.2
coronet_pua_1ghz,die_area_um2,21760.1
coronet_pua_1ghz,excepted_endpoints,19218
coronet_pua_1ghz,exceptions,18
coronet_pua_1ghz,hold_slack_ns,0.008532
coronet_pua_1ghz,max_delays_ns,3.987
coronet_pua_1ghz,period_ns,1
coronet_pua_1ghz,power_mw,81.0185
coronet_pua_1ghz,setup_slack_ns,0.053906
coronet_pua_1ghz,synth_cells,22804
coronet_pua_1ghz,timed_endpoints,21369
coronet_pua_1ghz,wire_length_um,235119
