name,figure,value
stpw,bench_banks,4
stpw,bench_fill_per_cycle,1
stpw,bench_host_req_per_cycle,1
stpw,bench_load_hit_cycles,7
stpw,cell_area_um2,19799.5
stpw,core_area_um2,73064.3
stpw,die_area_um2,75368.7
stpw,fill_rate_of_bank_share,1
stpw,hold_slack_ns,0.004897
stpw,period_ns,0.709
stpw,power_mw,310.527
stpw,setup_slack_ns,-0.007785
stpw,synth_cells,93907
stpw,wire_length_um,2.01573e+06
