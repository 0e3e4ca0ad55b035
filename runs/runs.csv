run,stage,rtl,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,note
r01,synthesis,uncommitted,-133,,,not run,,12900,86479,,first full synthesis; estimate with a 158 ps tree latency
r02,synthesis,uncommitted,-88,,,not run,,12999,87153,16.9,tree latency left out of the estimate
r03,placement,uncommitted,-427.7,,,not run,not run,17371,109393,31.3,scan_en timed into ring_clk flops by its core_clk delay
r04,placement,uncommitted,-257.8,-960,17.3,not run,not run,17371,109393,31.3,scan_en timed against each domain's clock
r05,placement,uncommitted,-404.5,-1345,15.3,not run,not run,18038,108616,12.2,sizing kept each cell's threshold
r06,placement,0cdd3d0,-483.3,-778,5.8,not run,not run,17467,107789,32.7,chains stitched; scan_out[63] timed against core_clk only
r07,placement,0cdd3d0,-181.5,-516,15.1,9322,not run,17774,107792,27.5,scan ports timed per chain clock; SLVT held under 28%
r08,placement,0cdd3d0,-253.5,-556,-3.4,84305,not run,17584,108058,27.5,soft blockages over the far channels and the gaps between banks; withdrawn
r09,placement,0cdd3d0,-219.4,-702,5.8,8450,not run,17463,107816,27.5,scan ports on core_clk with bounded ring paths; repeated with the same figures
