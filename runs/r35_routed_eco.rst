r35 to r38: detailed routing, the routed ECO and the first recorded whole sign-off
================================================================================

These runs took the RTL with a write register per bank (f7c94f7) through detailed routing, GDS and the whole sign-off run, and closed what each run showed.

r35 routed the design for the first time with 0 router violations. The 8 M4 spacing violations of the earlier route had stood at the seam of each pair of stacked data macros, where the lowest read pin of the upper macro (rd_out[0], 0.048 um above its edge) met the highest pin of the lower one. The two macros of a column now stand 0.96 um apart. The sign-off timing of r35 missed setup by 12.5 ps on two endpoints, hold at FF by 7.7 ps on 63 host_req_data inputs, and removal in shift mode by 6.0 ps at the clear pins of both reset synchronizers.

r36 added an ECO at the end of the route stage. It reads the routed database, extracts it, repairs setup and then hold with a 5 ps margin, legalizes only the new and resized cells, and routes the touched nets again. The flow's extraction read the worst hold 3 ps better than the sign-off parasitics, hence the margin. A hold delay cell now stands between each reset port and its synchronizer's clear pins, because the functional constraints that the repair reads leave the asynchronous assertion without a hold check. Sign-off then read hold +6.6 ps in both modes at every corner, the removal met, and setup -14.1 ps at the join decision's register (u_req_pipe.s2_joinable_q) from net_rsp_tag, whose 355 ps port budget leaves about 270 ps for the tag decode and the join logic.

r37 let the ECO clock such a register one buffer later, where its own paths have room (100 ps here). Setup at that register went to -2.1 ps at sign-off. A rewrite of the join logic that selected the matched entry's response bit by the tag was also tried, outside the committed RTL: its placement came out 30 to 50 ps worse on many paths, so it was dropped.

r37 failed the static drop on VSS with 3.61% (25.3 mV) at the bank 2 tags. Each tag drew about 3.3 mA through single M5 to M6 vias. r38 gives the tags a grid of their own with M5 straps 0.216 um wide at a 0.96 um pitch, and the drop fell to 2.41% (16.8 mV). The straps cost routing: global-route overflow over the reserve rose from 4,562 to 5,173 tracks, and detailed routing still ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r36
     - r37
     - r38
   * - Router violations, route and ECO
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup at SS, sign-off
     - -12.5 ps
     - -14.1 ps
     - -2.1 ps
     - -7.8 ps
   * - Hold, worst mode and corner, sign-off
     - -7.7 ps
     - +6.6 ps
     - not run
     - +4.9 ps
   * - Static drop, VSS
     - not run
     - not run
     - 3.61%
     - 2.41%

The ECO of r38 found the join register again and clocked it later. The one setup miss left is on the clock gate of the network command register, from net_cmd_ready, and the ECO leaves clock gates alone because a later gate clock moves every register behind it.

Whole sign-off run of r38
-------------------------

`signoff run signoff/stpw.toml -j 4 --record` on the r38 layout took 82 minutes. Its lines, the per-scan-input notes left out:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  grid         7 of 7 items passed, 513 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  bench        15 of 15 items passed, 803 s
    PASS  equiv        6 of 6 items passed, 984 s
    PASS  rtl          7 of 7 items passed, 1124 s
    PASS  electrical   13 of 13 items passed, 1249 s
    PASS  parasitics   3 of 3 items passed, 1251 s
    FAIL  slack        44 of 45 items passed, 1255 s
            fail setup/func/SS: -0.007785 ns (at least 0), net_cmd_ready to u_net_if.u_command_gate.u_icg/ENA; 1 of 89810 endpoints miss, by 0.007785 ns in all
    PASS  corners      11 of 11 items passed, 1255 s
    PASS  power        4 of 4 items passed, 1497 s
    PASS  macros       19 of 19 items passed, 1912 s
    PASS  gatesim      22 of 22 items passed, 1913 s
    PASS  ir           2 of 2 items passed, 1990 s
    PASS  routing      6 of 6 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 3879 s
    PASS  mutants      2 of 2 items passed, 4135 s
    ERROR sdc          0 of 1 items passed, 4938 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/stpw-build/signoff/stpw/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 4938 s
    ERROR clocks       0 of 1 items passed, 4938 s
    ERROR constrained  0 of 1 items passed, 4938 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_host_req_per_cycle=1 bench_fill_per_cycle=1 bench_banks=4 bench_load_hit_cycles=7 synth_cells=93907 die_area_um2=75369 core_area_um2=73064 cell_area_um2=19799 wire_length_um=2.0157e+06 power_mw=310.53 period_ns=0.709 setup_slack_ns=-0.007785 hold_slack_ns=0.004897 fill_rate_of_bank_share=1
    SIGNOFF FAIL stpw (not signed off): 23 passed; failed: slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four checks that end in ERROR wait on one constraint audit, which had not finished after 60 minutes on one thread. They are listed as 'tool:' rows in signoff/pending. The early check of the placed design (make early) and scripts/report_clock.tcl stand in for them.

The project's own checks on the r38 routed database, run with make:

::

    PASS route_violations: 0 violations left by the router (route and ECO)
    PASS clock_trunks: 0 faults: 0 segments below M5 and 0 unrouted nets among 748 trunk nets
    PASS unpadded_cells: 0 cell pairs without a free site beside a pin-dense cell, of 28037 such cells
    PASS reserved_tracks: 0 wires or vias on the 1257 reserved M7 tracks
    PASS skew_slow: 51.0 ps between the registers (132.2 to 183.2 ps), limit 60 ps
    PASS insertion_slow: 183.2 ps at the latest register, mean 155.3 ps, limit 380 ps
    PASS skew_fast: 32.7 ps between the registers (81.6 to 114.4 ps), limit 60 ps
    PASS insertion_fast: 114.4 ps at the latest register, mean 97.4 ps, limit 380 ps
    macro offset at the slow corner: -12.2 to 27.0 ps ahead of the mean register
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 436
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles
    equivalence of the routed netlist with the RTL: EQUIVALENT (exit 0)

The skew and insertion figures are from the flow's own extraction of the routed wires, not from the sign-off parasitics. Correction, found in r39: the script did not hand that extraction to the timer, so these four figures were timed on pin capacitance alone and are wrong. The same database, timed on its extracted wires, reads SS skew 33.8 ps and insertion 312.1 ps, and FF 31.1 ps and 210.9 ps (runs/r39_eco_rounds.rst). The run listed mutant survivors 6, 26, 94 and 101, although both shares passed their bars. The bench then gained a directed scenario for each, inside its existing runs, and `signoff run signoff/stpw.toml --only lock,design,bench,coverage,mutants -j 4` caught 30 of 30 and 20 of 20, with lines 99.1% and branches 98.7%.
