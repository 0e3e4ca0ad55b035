r51: closing run of release 1.1
===============================

The closing run built commit aaf4fc0 from a clean clone, with build/ empty, at the flow's default of 8 threads: ``make signoff SIGNOFF_ARGS=--record``. The target rebuilt the 1.0 layout and ran its project checks, applied ECO 1 to its final database, ran the checks of the ECO layout, built the 1.1 views, and ran ``signoff run signoff/stpw_eco1.toml -j 4 --record`` on that build. It took 1 hour 54 minutes 12 seconds, with a peak of 17.5 GB, and every part passed.

1.0, rebuilt
------------

The 1.0 layout came out as r48's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r48
     - r51
   * - Cells after synthesis (synthesis estimate)
     - 97,727
     - 97,727
   * - Setup and hold after the tree, SS and FF (check-flow)
     - +12.8 and +9.9 ps
     - +12.8 and +9.9 ps
   * - Overflow after the tree
     - 4,223 tracks
     - 4,223 tracks
   * - Cells that the two ECO rounds add
     - 479 and 5
     - 479 and 5
   * - Final layout (check-final): setup, hold, cells, SLVT
     - +5.1 ps, +5.0 ps, 123,507, 17.7%
     - +5.1 ps, +5.0 ps, 123,507, 17.7%
   * - Clock skew and insertion, SS and FF
     - 33.0 and 317.0 ps, 31.0 and 215.5 ps
     - 33.0 and 317.0 ps, 31.0 and 215.5 ps
   * - make equiv, scan shift, reset
     - EQUIVALENT, 64 of 64, no unknown
     - EQUIVALENT, 64 of 64, no unknown

Every other 1.0 check passed too: floorplan 11 of 11, clock gate enables, route, rules.

ECO 1
-----

The ECO gave what r50 gave on the r49 build:

::

    [INFO FLW-0973] eco: cells added 234 (147 logic, 87 fill), removed 140 (0 logic), resized 0, moved 0; nets rerouted 290
    PASS route_violations: 0 violations left by the router
    make signoff: eco1-check-final
    setup wns 2.5 ps, tns 0 ps
    cells 123654, area 19535 um2, SLVT 17.8%, hold delay cells 6539
    make signoff: eco1-report-clock
    PASS skew_slow: 33.0 ps between the registers (284.0 to 317.0 ps), limit 60 ps, 0 registers without arrival
    PASS skew_fast: 31.0 ps between the registers (184.5 to 215.5 ps), limit 60 ps, 0 registers without arrival
    make signoff: eco1-scan-shift
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 447 with polarity as their parity gives
    make signoff: eco1-reset-x
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles checked

eco1-equiv proved the ECO's routed netlist EQUIVALENT to the patched RTL (exit 0), and the rule report and the abstract check of the 1.1 views passed.

Sign-off
--------

::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  frozen       6 of 6 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  bench        16 of 16 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 647 s
    PASS  electrical   13 of 13 items passed, 732 s
    PASS  slack        45 of 45 items passed, 738 s
    PASS  drc          3 of 3 items passed, 3856 s
    PASS  mutants      2 of 2 items passed, 4001 s
    PASS  sdc          21 of 21 items passed, 5932 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... synth_cells=97617 die_area_um2=75369 cell_area_um2=19535 power_mw=314.9 setup_slack_ns=0.010157 hold_slack_ns=0.003025
    SIGNOFF PASS stpw_eco1: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: every check passed

The rtl check's report (build/signoff/stpw_eco1/report.json of the release run, and the same in the closing run) also carries this note, which the list above left out:

::

    not a full proof: 7 of 92832 compare points rest on 20000 random cycles (u_get_tracker.spare_q,
    u_store_buffer.open_count_q[0], u_store_buffer.open_count_q[1] and 4 more)

The seven points are u_get_tracker.spare_q and u_store_buffer.open_count_q[5:0], the next states that the rtl check could not decide against the patched RTL. Its 64 random runs of 20,000 cycles found no difference. Two proofs cover them in part. Sign-off's equiv check proved the next state of all 28,364 registers of the ECO netlist, these seven among them, equal to the synthesis of the patched RTL, register by register. eco1-equiv (EQUIVALENT, exit 0) proved every output and macro input of the ECO netlist equal to the patched RTL's in every cycle, with the registers not paired one to one. No run proved the next state of these seven registers equal to the RTL's one by one.

The constraint audit took 5,932 s beside the other checks, within the 300 minutes that patience 5 gives it. runs/signoff.csv holds the 18 figures that the run recorded for stpw_eco1.

Release run
-----------

After this record and runs/signoff.csv were committed (e300a2e), ``signoff run signoff/stpw_eco1.toml -j 4 --release`` ran on the same build in 81 minutes 47 seconds:

::

    PASS  sdc          21 of 21 items passed, 4891 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stpw_eco1: 31 passed; not applicable: antenna, levels, faults

Its slack items, on the layout of r51:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +10.2, +97.3, +139.6 ps
     - +10.8, +9.5, +3.0 ps
   * - shift
     - +3,367.6, +3,551.0, +3,651.2 ps
     - +10.8, +9.5, +3.0 ps

The worst func setup at SS runs from u_net_if.gen_slot[2].tag_q[5] to u_window_table.put_err_q[13], a counter's increment through the new gate. The others are 1.0's paths: net_cmd_ready to u_get_tracker.state_q[46] (setup, TT and FF), ring_in_frame into the ring station (shift setup), and host_req_data[405], net_rsp_tag[4] and net_rsp_data[112] into their entries (hold at SS, TT and FF, both modes). No worst path ends at a macro, but every path through one rests on the typical-only views. The static drop is 2.12% on VDD and 2.43% on VSS, and the power 314.9 mW at TT, as in 1.0.
