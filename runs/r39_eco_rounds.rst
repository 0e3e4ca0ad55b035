r39: two rounds of the routed ECO, later clock gates, and the constraint audit
==============================================================================

r39 starts from the r38 placement and clock tree, which a clean build at 8 threads repeats exactly, and changes only the timing ECO on the routed wires (flow/eco.tcl) and the sign-off settings.

The setup miss of r38
---------------------

Sign-off missed setup by 7.8 ps at the clock gate of the network command register, from net_cmd_ready. The flow's timer showed why. The port budget counts from the mean register arrival, 306 ps at SS with derates, so the input arrives at 306 + 355 = 661 ps. The gate's clock pin sits above its own branch of the tree and is reached at 164 ps, about 140 ps before the registers behind it. That leaves the enable logic, from the port through four repeaters of the long net to the gate, about 140 ps against a setup time of 44 ps.

Changes
-------

- The ECO may now clock a clock gate one buffer later, whether its enable comes from a port or a register, where every register behind it launches with 50 ps of setup slack or more. A register or gate is clocked later once at most, and only if the latest register that it moves then stays within 30 ps of the clock's mean register arrival. doc/clocking.rst, section "Registers clocked later by the routed ECO", gives the rule.
- Setup repair in the ECO spends more area on a share of the period (area per period 20 instead of the tool's 1.2 to 3) and aims at an 8 ps margin. The core's size is fixed by the starting utilization, so cell area counts for little here.
- A second setup repair follows the hold repair in each round.
- The route stage runs two rounds of the ECO. A round repairs on estimated wires for the nets that it touches, and their detailed routes then cost up to 15 ps again. The second round times the extracted wires.
- signoff/stpw.toml sets patience = 3, because the constraint audit of r38 ended at its 60-minute time-out.

Flow figures (the flow's own extraction, worst setup and hold over both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells later clocked
     - Cells added
     - Router violations
   * - Detailed route (before the ECO)
     - -24.7 ps
     - -9.0 ps
     -
     -
     - 0
   * - ECO round 1
     - -6.4 ps
     - +0.6 ps
     - s2_joinable_q, the command gate (154 registers), the put-field gate (110 registers)
     - 2,782
     - 0
   * - ECO round 2
     - +0.1 ps
     - +9.8 ps
     - none (s2_joinable_q was already clocked later)
     - 3,212
     - 0

The cells added are almost all hold buffers. On the routed result, `signoff run signoff/stpw.toml -j 4 --only slack,electrical --out build/so_se5` passed 45 of 46 slack items, with setup +2.6 ps and hold +8.2 ps. The 46th item failed only because signoff/pending still listed the setup miss. electrical passed 13 of 13. An earlier form of the rule, with no bound on the arrival and a second later clock for s2_joinable_q, read +5.5 ps (build/so_se4). The bound was kept because that register would have moved to about 32 ps past the mean.

The constraint audit
--------------------

`signoff run signoff/stpw.toml -j 4 --only sdc,constrained,exceptions,clocks --out build/so_audit` with patience = 3 ran on the layout of r38's ECO and finished in 5,718 s. All four checks passed: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16. Its figures: 154,324 timed endpoints, 35 exceptions covering 1,056 endpoints, clock latency 0.287 ns, port skew 0.0206 ns against a bar of 0.03545 ns at func SS. The four rows of signoff/pending had called this a fault of the command, with the reason 'tool:'. It was a setting of the project: the command's message named patience.

The clock report corrected
--------------------------

scripts/report_clock.tcl extracted the routed wires without handing the result to the timer, so the timer timed the tree on pin capacitance alone. Its r38 figures (SS skew 51.0 ps and insertion 183.2 ps) were therefore wrong. Timed on the extracted wires, the same database reads SS skew 33.8 ps and insertion 312.1 ps, and FF 31.1 ps and 210.9 ps. Both still meet 60 ps and 380 ps. The report now fails when over 1% of the drivers have no extracted wires after extraction (89 of 141,445 on the r39 database), and tests/layout_checks_test.sh sees it fail on a layout without routed wires. On the r39 database:

::

    core_clk: 27448 register clock pins, 52 macro clock pins
    PASS skew_slow: 43.2 ps between the registers (278.3 to 321.5 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_slow: 321.5 ps at the latest register, mean 293.1 ps, limit 380 ps
    macro offset at the slow corner: -12.8 to 13.4 ps ahead of the mean register, 52 of 52 macro clock pins
    PASS skew_fast: 28.8 ps between the registers (183.0 to 211.8 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_fast: 211.8 ps at the latest register, mean 194.6 ps, limit 380 ps
    macro offset at the fast corner: -12.1 to 5.9 ps ahead of the mean register, 52 of 52 macro clock pins

The skew is larger than r38's because the ECO moved two gated branches and one register later. The macro clock pins sit within 13 ps of the mean register. The plan's earlier macro branch (finding R11) is not built: the macros share the registers' tree, and hold rests on delay cells.

The project's other checks on the r39 routed database:

::

    PASS route_violations: 0 violations left by the router (route, ECO round 1, ECO round 2)
    PASS unrouted_nets, wiring_faults, antenna_violations: 0 in each of the three logs
    PASS clock_trunks: 0 faults: 0 segments below M5 and 0 unrouted nets among 750 trunk nets (1871 leaf nets)
    PASS unpadded_cells: 0 cell pairs without a free site beside a pin-dense cell, of 28037 such cells
    PASS reserved_tracks: 0 wires or vias on the 1257 reserved M7 tracks, 0 of signal and clock nets, 0 of the supply
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 436 with polarity as their parity gives
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles checked
    equivalence of the routed netlist with the RTL: EQUIVALENT (exit 0)

The gate-check test
-------------------

The CI run of the last stop failed in tests/gate_checks_test.sh. The test expected chain 17 to hold 407 flops and to be read direct, figures of an earlier layout. In the current build that chain holds 436 flops and is read inverted. The test now takes each chain's length from the chain file and accepts either polarity, so long as the bypassed chain turns over. It passed 8 of 8 on the r39 database.

Whole sign-off run of r39
-------------------------

`signoff run signoff/stpw.toml -j 4 --record` on the r39 layout took 6,148 s and gave SIGNOFF PASS. Its lines, with the notes on the 64 scan inputs and most other notes left out:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    4 of 4 items passed, 89 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  bench        15 of 15 items passed, 153 s
    PASS  crossings    8 of 8 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 500 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 1097 s
    PASS  electrical   13 of 13 items passed, 1097 s
    PASS  slack        45 of 45 items passed, 1101 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeregfile_32x46 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1101 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 1188 s
            note: not a full proof: 7 of 90810 compare points rest on 20000 random cycles (u_get_tracker.spare_q, u_store_buffer.open_count_q[0], u_store_buffer.open_count_q[1] and 4 more)
    PASS  power        4 of 4 items passed, 1300 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1716 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  macros       19 of 19 items passed, 1718 s
    PASS  routing      6 of 6 items passed, 2042 s
    PASS  gatesim      22 of 22 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 3873 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
            note: 99841 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4012 s
    PASS  exceptions   3 of 3 items passed, 6145 s
    PASS  clocks       16 of 16 items passed, 6145 s
    PASS  constrained  19 of 19 items passed, 6145 s
            note: timed by set_max_delay alone, with no port budget: scan_in[63], scan_out[63]
    PASS  sdc          21 of 21 items passed, 6148 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_host_req_per_cycle=1 bench_fill_per_cycle=1 bench_banks=4 bench_load_hit_cycles=7 synth_cells=93907 die_area_um2=75369 core_area_um2=73064 cell_area_um2=20000 wire_length_um=2.0178e+06 power_mw=310.6 period_ns=0.709 setup_slack_ns=0.002571 hold_slack_ns=0.008197 timed_endpoints=1.5432e+05 exceptions=35 excepted_endpoints=1056 max_delays_ns=9.709 fill_rate_of_bank_share=1
    SIGNOFF PASS stpw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from the report (report.json):

::

    setup/func/SS  +2.571 ps  net_rsp_tag[5] to u_req_pipe.s2_joinable_q/D
    setup/func/TT  +81.6 ps   net_rsp_tag[7] to u_req_pipe.s2_joinable_q/D
    setup/func/FF  +124.7 ps  net_cmd_ready to u_store_buffer.state_q[117]/D
    setup/shift    +3,298 ps at SS, +3,497 ps at TT, +3,606 ps at FF (ring_in_frame to the ring station)
    hold/func and hold/shift  +16.4 ps at SS (net_rsp_data[284] to u_net_if.gen_slot[0].data_q[284])
                              +15.2 ps at TT (u_ring_station.frame_data_q[23] to hold_data_q[12]/SI)
                              +8.2 ps at FF (host_req_data[137] to u_host_if.gen_slot[1].data_q[137])
    port_skew/func/SS/core_clk  25.4 ps (at most 35.45), u_net_if.cmd_be_q[16] at 314.1 ps against a mean of 288.7 ps
    slew/func/TT   34.8 ps (at most 60)
    drop/VDD 2.116% (14.8 mV), drop/VSS 2.407% (16.9 mV), at most 3%
    lines 99.142% (924 of 932), branches 98.742% (471 of 477)
    mutants: all 30 of 30, control 20 of 20
    power 310.6 mW on test=workload, func, TT

The register with the largest port skew, cmd_be_q[16], sits behind the command gate that the ECO clocked later. Setup at SS is thin (2.6 ps) at the join register, which the ECO clocked later once. The -27.0 ps placement estimate after the tree (signoff/pending, setup_slack) and the 5,173 tracks of global-route overflow over the reserve (global_route_overflow) stay open as the project's own checks of earlier stages.

CI
--

`.ci/run` in a clean clone of 0036a83, with an empty HOME, passed in 15 min 56 s. Its flow gave the same figures as the r39 build (clock report SS 43.2 ps skew and 321.5 ps insertion, scan shift 64 of 64 chains, EQUIVALENT), and its check tests passed: layout checks 7 of 7, gate checks 8 of 8.
