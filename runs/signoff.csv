name,figure,value
stpw,bench_banks,4
stpw,bench_fill_per_cycle,1
stpw,bench_host_req_per_cycle,1
stpw,bench_load_hit_cycles,7
stpw,bench_store_req_per_cycle,1
stpw,bench_update_store_req_per_cycle,1
stpw,cell_area_um2,21759.1
stpw,core_area_um2,73064.3
stpw,die_area_um2,75368.7
stpw,excepted_endpoints,1056
stpw,exceptions,35
stpw,fill_rate_of_bank_share,1
stpw,hold_slack_ns,0.009517
stpw,max_delays_ns,9.709
stpw,period_ns,0.709
stpw,power_mw,321.96
stpw,setup_slack_ns,0.013248
stpw,synth_cells,104799
stpw,timed_endpoints,171564
stpw,wire_length_um,2.17044e+06
stpw_eco1,bench_banks,4
stpw_eco1,bench_fill_per_cycle,1
stpw_eco1,bench_host_req_per_cycle,1
stpw_eco1,bench_load_hit_cycles,7
stpw_eco1,cell_area_um2,19534.8
stpw_eco1,core_area_um2,73064.3
stpw_eco1,die_area_um2,75368.7
stpw_eco1,excepted_endpoints,1056
stpw_eco1,exceptions,35
stpw_eco1,fill_rate_of_bank_share,1
stpw_eco1,hold_slack_ns,0.003025
stpw_eco1,max_delays_ns,9.709
stpw_eco1,period_ns,0.709
stpw_eco1,power_mw,314.903
stpw_eco1,setup_slack_ns,0.010157
stpw_eco1,synth_cells,97617
stpw_eco1,timed_endpoints,157895
stpw_eco1,wire_length_um,2.01375e+06
stpw_eco2,bench_banks,4
stpw_eco2,bench_fill_per_cycle,1
stpw_eco2,bench_host_req_per_cycle,1
stpw_eco2,bench_load_hit_cycles,7
stpw_eco2,cell_area_um2,19740.4
stpw_eco2,core_area_um2,73064.3
stpw_eco2,die_area_um2,75368.7
stpw_eco2,excepted_endpoints,1056
stpw_eco2,exceptions,35
stpw_eco2,fill_rate_of_bank_share,1
stpw_eco2,hold_slack_ns,0.003086
stpw_eco2,max_delays_ns,9.709
stpw_eco2,period_ns,0.709
stpw_eco2,power_mw,315.235
stpw_eco2,setup_slack_ns,0.010029
stpw_eco2,synth_cells,97617
stpw_eco2,timed_endpoints,157895
stpw_eco2,wire_length_um,2.01625e+06
