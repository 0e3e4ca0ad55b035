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
r10,placement,as r09,,,,8262,not run,,,,no gap between the banks of a row and write line repeaters at the mouths; probe of global routing
r13,placement,as r09,,,,3769,not run,,,,r10 with tags at the outer corners of the mouths; store register files in one row; bank registers fenced in their channels
r19,placement,as r09,-395.8,-2738,,4164,not run,,113579,27.5,r13 placed again; write line and macro address paths 70 to 170 ps worse; withdrawn
r20,placement,as r09,-494.9,-3065,2.3,4936,not run,18220,114847,27.5,r19 without repeaters
r21,placement,as r09,-409.9,-2126,-5.5,6569,not run,18044,114887,27.5,r19 with only the read line registers fenced
r09b,placement,as r09,-329.3,-1663,-10.4,,not run,17750,111541,27.5,committed floorplan placed again on the netlist of r10 to r24
r22,placement,as r09,-322.8,-1552,-10.5,5320,not run,18022,110651,27.5,r09b with write line repeaters fixed at the mouths; kept
r23,placement,as r09,-301.8,-1588,13.2,8145,not run,17902,110384,27.5,r22 with the repeaters free to move and resize
r24,placement,as r09,-497.3,-2736,-9.5,5621,not run,18086,111004,27.5,r22 with both tags at the outer corner of each mouth
r25,clock tree,86ce78e,-1043.2,-5365,-1231.8,not run,not run,20936,142645,29.9,macro clock pins hung on the nearest last-stage buffer; up to 1.3 ns of wire to a macro; withdrawn
r26,clock tree,working tree after 5e249d8,-370.8,-2619,-48.0,not run,not run,19522,126915,39.8,macro clock pins hung by distance to the driving buffer; macros 70 to 150 ps late; withdrawn
r28,global route,working tree after 5e249d8,-86.3,-132,-17.9,14734,not run,18887,120212,29.8,macro clock pins moved one stage up within 20 um; register skew 70.3 ps; withdrawn
r29,global route,working tree after 5e249d8,-87.2,-137,-15.5,12087,not run,18624,118087,24.5,macros as ordinary sinks; hold repaired at SS only; skew 21.2 ps and insertion 293.2 ps at SS; shift mode setup 3218 ps
r30,global route,ffcdafb,-94.7,-184,9.6,5033,not run,19376,129525,22.3,corner list restored; hold repaired at SS and FF with 17215 delay cells; skew 21.3 ps and insertion 297.4 ps at SS; shift mode setup 3293 ps
r31,global route,ffcdafb,-167.1,-540,9.9,9324,not run,19569,131025,29.4,store register files in two rows centred on the die; overflow moved to the west mouths; withdrawn
r32,global route,ffcdafb,-84.7,-125,9.6,5470,not run,19481,131298,23.1,store register files 12 um further west; no gain in overflow; withdrawn
r33,synthesis,219ce0c,-44,,,not run,not run,14284,91658,11.2,store entries closed on their own deadlines; estimate before layout
r33,global route,219ce0c,-160.6,-475,9.6,4748,not run,19777,134181,22.5,make ci of 219ce0c; 18316 hold delay cells; skew 21.8 ps and insertion 300.3 ps at SS; equivalent to the RTL
r34,global route,41c1197,-137.1,-443,9.3,1252,not run,19613,131803,23.5,window table in the north gap and store register files in the south gap; 16268 hold delay cells; skew 19.9 ps and insertion 290.2 ps at SS
r35,global route,f7c94f7,-23.7,-0.835,9.9,4568,not run,19750,130443,20.2,write register per bank and data macros 0.96 um apart; estimate after the tree
r35,sign-off slack,f7c94f7,-12.5,,-7.7,,0,,,,first detailed route on this RTL with 0 router violations; hold misses at 63 host_req_data inputs at FF; shift removal -6.0 ps at the reset synchronizers
r36,sign-off slack,f7c94f7,-14.1,,6.6,,0,,,,ECO on the routed wires in the route stage and a delay cell on each reset port (7 threads); 2 setup endpoints miss
r37,sign-off slack,f7c94f7,-2.1,,,,0,,,,r36 at 8 threads with the join decision's register clocked one buffer later; 2 setup endpoints miss
r37,sign-off drop,f7c94f7,,,,,,,,,VSS static drop 3.61% (25.3 mV) at the bank 2 tags
r38,global route,f7c94f7,-27.0,-0.413,8.9,5173,not run,19647,128917,18.7,tag register files on a denser M5 grid; estimate after the tree
r38,sign-off drop,f7c94f7,,,,,,,,,VSS static drop 2.41% (16.8 mV); the layout of the recorded whole sign-off run
r38,sign-off,f7c94f7,-7.8,,4.9,,0,19799,93907,,whole run with --record; power 310.5 mW; die 75369 um2; sdc constrained exceptions and clocks timed out
r39,ECO round 1,f7c94f7,-6.4,,0.6,,0,,,,flow extraction; command and put-field clock gates and the join register clocked one buffer later; 2782 cells added
r39,ECO round 2,f7c94f7,0.1,,9.8,,0,,,,flow extraction; 3212 cells added
r39,sign-off audit,f7c94f7,,,,,,,,,patience 3 on the r38 ECO layout: sdc constrained exceptions and clocks passed in 5718 s
r39,sign-off,f7c94f7,2.6,,8.2,,0,20000,93907,,whole run with --record: SIGNOFF PASS in 6148 s; power 310.6 mW; IR VSS 2.41%; port skew 25.4 ps
r40,ECO round 2,f7c94f7,-10.6,,9.7,5455,0,19002,118888,21.5,scan chains restitched by clock leaf after the tree; hold-repair cells after the tree 14211 to 2652; data gate enable from net_cmd_ready misses
r41,bench,f7c94f7,,,,,,,,,duplicated host request traced to the bench's driver under line coverage; 1500 sampling-probe runs and 600 coverage runs pass
r42a,clock tree,b18f154,4.5,0,7.3,3851,,19816,130428,21.7,join term off the port (C1) and port-fed clock gates split by 16 registers (C2); scan_en held 0 in func as sign-off does
r42a,final,b18f154,7.5,,9.7,,0,20383,140161,20.1,flow extraction; ECO clocked 13 ring flops later on the scan_en path only; the later clocking was then removed
r42,clock tree,b18f154,4.7,0,7.2,3805,,19243,119853,23.8,C1 and C2 with the chains restitched; 5632 HB cells
r42,final,b18f154,8.5,,9.4,,0,19339,121513,23.5,flow extraction; no cell clocked later; signoff equiv 6/6 and rtl 7/7 pass; make equiv INCONCLUSIVE on the split gates
r42b,clock tree,uncommitted,-4.3,-0.007,9.9,7627,,19214,121069,21.5,the clock gate split written in the RTL instead; ICGx8DC gates with 82 ps setup; not kept
r43,views,f7c94f7,,,,,,,,,LEF and Liberty at SS TT FF from the r39 layout; models within 0.8 ps of flat timing at the ports
r44a,global route,uncommitted,,,,219664,,,,,bank line registers held in inclusive regions over their channels; not kept
r44b,clock tree,uncommitted,-20.3,-0.082,9.7,4873,,19423,123358,25.7,bank write registers moved to their macro pins after global placement; not kept
r45,final,b18f154,8.5,,9.4,3805,0,19339,121513,23.5,make signoff on a clean checkout of 80a7c87; project checks pass but make equiv (INCONCLUSIVE); views rebuilt 4/4
r45,sign-off,b18f154,11.8,,6.4,,0,19339,93983,,SIGNOFF FAIL in 7644 s: 28 passed, electrical fails 3 items (2 scan_out port buffers, 1 hold buffer slew); power 312.9 mW; IR VSS 2.43%
r46,clock tree,uncommitted,-10.6,-0.106,10.0,4999,,,,23.5,scan_out port buffers, repair_design after ECO hold repair and DC clock gates barred; -7.1 ps before the bar; not kept
r47a,clock tree,uncommitted,-47.3,,6.2,4570,,19632,123542,22.5,egress queues and no gate split; scan_en from the south edge misses into the ring flops once timed as sign-off; 0 port-fed gate enables
r47a,clock tree,uncommitted,1.2,,10.0,4534,,19459,121455,22.7,scan_en on the north edge; worst net_cmd_ready into the store buffer states
r47b,clock tree,uncommitted,12.8,,9.9,4223,,19491,123023,17.8,transfer strobe registered in the store buffer; setup pass after the tree's hold repair of missed endpoints
r47b,sign-off,uncommitted,32.2,,1.3,,0,,,,--only slack,electrical with the ECO of r45: slack passes; electrical fails on 12 slew and 3 capacitance misses of ECO hold buffers
r47c,final,017d918,5.1,,5.0,4223,0,19521,123507,17.7,ECO repairs missed hold at 8 ps then design rules; 484 ECO cells; make equiv EQUIVALENT
r47c,sign-off,017d918,31.1,,3.0,,0,,,,--only slack,electrical: slack 45/45; electrical 13/15 with only the two pending rows to remove; --only equiv 6/6
r47d,route,uncommitted,7.9,,-6.8,5298,,,122832,18.9,crosstalk cures off at the floorplan; slack of the last ECO round on the flow extraction; not kept
r48,final,5374cea,5.1,,5.0,4223,0,19521,123507,17.7,make signoff SIGNOFF_ARGS=--record on a clean checkout of 5374cea; every project check passes, make equiv EQUIVALENT; the layout of r47c exactly
r48,sign-off,5374cea,15.9,,3.0,,0,19521,97692,,SIGNOFF PASS in the 112-minute target: 29 passed; power 314.9 mW; IR VDD 2.12% VSS 2.43%
r48,release,5374cea,15.9,,3.0,,0,19521,97692,,signoff --release on the r48 build: SIGNOFF PASS in 6045 s; record 20/20
r49,final,738aa3e,5.1,,5.0,4223,0,19521,123507,17.7,make gds from a clean build on a new machine; the r48 layout exactly
r49,sign-off,738aa3e,15.9,,3.0,,,,,,signoff --only slack and electrical: worst paths by mode and corner; audit alone 4489 s; patience 5
r50,eco,92a61fa,2.5,,5.0,,0,19535,123654,17.8,ECO 1 on the r49 layout: 147 logic cells; 4 attempts; nets rerouted 290; make eco1-equiv EQUIVALENT
r50,sign-off,92a61fa,10.2,,3.0,,,,,,stpw_eco1 --only slack electrical frozen equiv rtl: all passed; frozen 147 added 0 removed 0 resized 0 moved 290 nets
r51,sign-off,aaf4fc0,10.2,,3.0,4223,0,19535,97617,17.8,make signoff SIGNOFF_ARGS=--record on a clean checkout: 1.0 rebuilt as r48; ECO 1; stpw_eco1 SIGNOFF PASS 30 passed in 1:54:12
r51,release,aaf4fc0,10.2,,3.0,,0,19535,97617,,signoff stpw_eco1 --release on the r51 build: SIGNOFF PASS 31 passed; record 20/20; 81 min 47 s
r52,eco,uncommitted,2.4,,6.2,,0,19740,125669,17.5,ECO 2 trials on the r51 build: 2015 spare and tie cells; every 1.1 wire held; 5 attempts; 0 violations; flow extraction
r52,sign-off,uncommitted,10.0,,3.1,,,,,,stpw_eco2 --only slack electrical equiv frozen goals: frozen 2015 added 0 removed 0 resized 0 moved 450 nets; goals failed on the draft target of 1860 cells
r53,sign-off,31f4b32,10.0,,3.1,4223,0,19740,97617,17.5,make signoff SIGNOFF_ARGS=--record on a clean checkout: 1.0 rebuilt as r48; ECO 1 as r51; ECO 2 2015 cells 450 nets; stpw_eco2 SIGNOFF PASS 30 passed in 1:36:37
r53,release,31f4b32,10.0,,3.1,,0,19740,97617,,signoff stpw_eco2 --release on the r53 build: SIGNOFF PASS 31 passed; record 20/20; 86 min 43 s
r54,layout,ca05617,8.0,,8.2,5208,0,,,,trial layout of the merged 1.1 sources; spare stage failed hold -0.4 ps at FF (three spare flops on one BUFx3 leaf); leaf rule mended; rerun +7.8 and +7.7 ps
r54,layout,559e44e,9.3,,8.0,,0,,,,trial layout with items 1 5 6 mended; spare stage failed on a flop 24.2 um from its grid point; spread 25 um; rerun passed
r55,layout,1740161,1.9,,5.0,8174,0,20330,100569,22.7,first layout of the mended RTL; tree estimate -1.3 ps; with spares hold -1.2 ps on the flow's extraction (port budget reference moved 5.1 ps); sign-off subset +5.1 and +2.3 ps
r55,sign-off,1f2cde8,6.2,,1.5,8174,0,20575,100569,22.2,make signoff SIGNOFF_ARGS=--record on a clean checkout: ECO hold margin 12 ps; spares 2015 cells 465 nets; stpw SIGNOFF PASS 30 passed in 2:31:24
r56,layout,293fe92,-84.8,-113.857,12.0,9477,0,22100,108650,23.7,layout a of the update path; write line select behind bank readiness; repair stalled (RSZ-0062)
r56,layout,34967a9,3.1,,7.8,6616,0,22399,109071,25.0,layout b; write line chosen by who wants it and update line register; tree estimate -6.0 ps; sign-off electrical failed port buffers on net_cmd_ready and host_cpl_ready
r56,layout,6c5fe82,5.7,,5.3,6486,0,22308,109071,23.4,layout c; port buffers kept dont-touch through the repair after the tree; tree estimate +2.8 ps; with spares +6.4 and +2.2 ps
r57,sign-off,6c5fe82,10.3,,-1.4,6486,0,22514,109071,23.1,make signoff SIGNOFF_ARGS=--record on a clean clone (views of cc5d6bd); every project check passed; sign-off failed slack alone (hold at FF on two host inputs)
r57,layout,9c95737,5.6,,7.4,6486,0,22580,109071,22.7,layout d with ECO hold margin 16 ps; with spares +6.2 and +6.3 ps; signoff --only slack electrical frozen passed (setup +10.0 ps hold +1.3 ps)
r58,sign-off,f9b5b86,10.0,,1.3,6486,0,22786,109071,22.4,make signoff SIGNOFF_ARGS=--record on a clean clone; layout d again; SIGNOFF PASS 30 passed
r58,release,f9b5b86,10.0,,1.3,6486,0,22786,109071,22.4,make signoff SIGNOFF_ARGS=--release on the r58 build; SIGNOFF PASS 31 passed (record compared with the r57 figures of f9b5b86)
r59,layout,40058e8,8.0,,16.0,5053,0,21739,104159,23.3,first layout of the 2.2 RTL (no update through S0); first pass read -1.5 ps in check-slack against +8.1 in the ECO (port-budget reference); with c5aced9 and 13c0efd +8.0 ps; with spares +7.9 and +11.8 ps; signoff --only slack +11.3 and +10.3 ps
r60,sign-off,40058e8,11.3,,10.3,5053,0,21945,104159,22.9,make signoff SIGNOFF_ARGS=--record on a clean clone; layout of r59 again; SIGNOFF PASS 30 passed in 153 minutes
r61,layout,5cf7262,7.4,,12.7,4714,0,21553,104834,19.5,first layout of the 2.3 RTL (a slot read goes first after a hit kept it back); with spares +7.2 and +13.4 ps; signoff --only slack +13.2 and +9.5 ps; models within 0.7 ps of flat timing
r62,sign-off,c8844fc,13.2,,9.5,4714,0,21759,104834,19.3,make signoff SIGNOFF_ARGS=--record on a clean clone; layout of r61 again; SIGNOFF PASS 30 passed in 145 minutes
r62,release,c8844fc,13.2,,9.5,4714,0,21759,104834,19.3,make signoff SIGNOFF_ARGS=--release on the r62 build; SIGNOFF PASS 31 passed (record compared with the r62 figures of c8844fc) in 151 minutes
