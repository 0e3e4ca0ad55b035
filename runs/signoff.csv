name,figure,value
stpw,bench_banks,4
stpw,bench_fill_per_cycle,1
stpw,bench_host_req_per_cycle,1
stpw,bench_load_hit_cycles,7
stpw,cell_area_um2,19521.5
stpw,core_area_um2,73064.3
stpw,die_area_um2,75368.7
stpw,excepted_endpoints,1056
stpw,exceptions,35
stpw,fill_rate_of_bank_share,1
stpw,hold_slack_ns,0.003012
stpw,max_delays_ns,9.709
stpw,period_ns,0.709
stpw,power_mw,314.899
stpw,setup_slack_ns,0.015892
stpw,synth_cells,97692
stpw,timed_endpoints,157895
stpw,wire_length_um,2.01216e+06
