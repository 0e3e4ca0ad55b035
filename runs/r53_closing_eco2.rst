r53: closing run of release 1.2
===============================

The closing run built commit 31f4b32 from a clean clone, with build/ empty, at the flow's default of 8 threads: ``make signoff SIGNOFF_ARGS=--record``. The target rebuilt the 1.0 layout and ran its project checks, applied ECO 1 to its final database and ECO 2 to the result, ran the checks of the 1.2 layout, built the 1.2 views, and ran ``signoff run signoff/stpw_eco2.toml -j 4 --record`` on that build. It took 1 hour 36 minutes 37 seconds, and every part passed. A CI trial (``.ci/run`` on a clean clone of the same commit, with an empty environment) passed beside it in 17 minutes.

1.0 and 1.1, rebuilt
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r48 and r51
     - r53
   * - Cells after synthesis of 1.0 (synthesis estimate)
     - 97,727
     - 97,727
   * - Setup and hold after the tree, SS and FF (check-flow)
     - +12.8 and +9.9 ps
     - +12.8 and +9.9 ps
   * - Overflow after the tree
     - 4,223 tracks
     - 4,223 tracks (the pending row)
   * - Final 1.0 layout (check-final): setup, hold, cells, SLVT
     - +5.1 ps, +5.0 ps, 123,507, 17.7%
     - +5.1 ps, +5.0 ps, 123,507, 17.7%
   * - Clock skew and insertion of 1.0, SS and FF
     - 33.0 and 317.0 ps, 31.0 and 215.5 ps
     - 33.0 and 317.0 ps, 31.0 and 215.5 ps
   * - ECO 1 (the script's own count)
     - 147 logic cells, 0 removed, resized or moved, 290 nets
     - 147 logic cells, 0 removed, resized or moved, 290 nets

Every other 1.0 check passed too: floorplan 11 of 11, clock gate enables, route, rules, equiv (EQUIVALENT), scan shift 64 of 64 and reset. 1.1's own sign-off (``make signoff-1.1``) was not run; its layout is the start of ECO 2, and the frozen check below compares the 1.2 layout with it.

ECO 2
-----

::

    [INFO FLW-0973] eco: cells added 2015 (1630 fill besides), removed 1806 (0 logic), resized 0, moved 0; nets rerouted 450 (310 tie nets, 140 clock leaves)
    [INFO FLW-0976] eco: the check of the result passed
    spare check: passed
    make signoff: eco2-check-final
    setup wns 2.4 ps, tns 0 ps
    cells 125669, area 19740 um2, SLVT 17.5%, hold delay cells 6694
    make signoff: eco2-report-clock
    PASS skew_slow: 33.0 ps between the registers (284.1 to 317.0 ps), limit 60 ps, 0 registers without arrival
    PASS skew_fast: 31.0 ps between the registers (184.5 to 215.5 ps), limit 60 ps, 0 registers without arrival
    make signoff: eco2-check-rules
    PASS clock_trunks: 0 faults: 0 segments below M5 and 0 unrouted nets among 804 trunk nets (1999 leaf nets)
    PASS unpadded_cells: 0 cell pairs without a free site beside a pin-dense cell, of 29343 such cells
    PASS reserved_tracks: 0 wires or vias on the 1257 reserved M7 tracks, 0 of signal and clock nets, 0 of the supply
    make signoff: eco2-scan-shift
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 447 with polarity as their parity gives

The ECO, its attempts and the distance figures are those of r52 exactly. eco2-equiv proved the 1.2 routed netlist EQUIVALENT to the patched RTL (exit 0), eco2-reset-x found no unknown control output, and the abstract check of the 1.2 views passed.

Sign-off
--------

::

    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  frozen       8 of 8 items passed, 310 s
            note: clock_tree: frozen.except allows 155 changes
            note: logic: frozen.except allows 155 changes
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  rtl          7 of 7 items passed, 1242 s
            note: not a full proof: 7 of 92832 compare points rest on 20000 random cycles (u_get_tracker.spare_q, u_store_buffer.open_count_q[0], u_store_buffer.open_count_q[1] and 4 more)
    PASS  slack        45 of 45 items passed, 784 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  mutants      2 of 2 items passed, 3664 s
    PASS  sdc          21 of 21 items passed, 4827 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=97617 die_area_um2=75369 cell_area_um2=19740 power_mw=315.24 setup_slack_ns=0.010029 hold_slack_ns=0.003086
    SIGNOFF PASS stpw_eco2: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: every check passed

The goals check held the frozen figures to the plan's targets: 2,015 cells added (at most 2,015), 0 removed, resized and moved, and 450 nets rerouted (at most 465). The constraint audit took 4,827 s beside the other checks. The rtl check's seven undecided points are those of 1.1 (runs/r51_closing_eco1.rst), and sign-off's equiv check proved all 28,364 registers against the patched synthesis. The static drop is 2.12% on VDD and 2.43% on VSS, as in 1.1, and the power 315.2 mW at TT against 314.9 mW, the spare flops' clock pins and branches.

Release run
-----------

After this record and runs/signoff.csv were committed (3e2948e), ``signoff run signoff/stpw_eco2.toml -j 4 --release`` ran on the same build in 86 minutes 43 seconds:

::

    PASS  frozen       8 of 8 items passed, 368 s
    PASS  drc          3 of 3 items passed, 3474 s
    PASS  sdc          21 of 21 items passed, 5184 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stpw_eco2: 31 passed; not applicable: antenna, levels, faults

Its slack items, on the layout of r53:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +10.0, +97.0, +139.6 ps
     - +9.6, +9.0, +3.1 ps
   * - shift
     - +3,367.6, +3,551.0, +3,651.2 ps
     - +9.6, +9.0, +3.1 ps

The worst func setup at SS runs from u_net_if.gen_slot[2].tag_q[5] to u_window_table.put_err_q[13], as in 1.1. Hold at SS runs from host_req_data[405] into its host entry, at TT from u_net_if.gen_slot[0].data_q[125] to the scan input of u_rsp_merge.fill_first_q, and at FF from net_rsp_data[112] into its entry. Every path through a macro rests on the typical-only views.
