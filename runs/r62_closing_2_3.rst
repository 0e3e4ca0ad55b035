r62: closing run of release 2.3
===============================

r62 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of c8844fc with build/ empty, at 8 threads, in 145 minutes for the whole target (about 16 for synthesis, the flow, the spare stage, the project checks and the views, the rest in sign-off at ``-j 4``). The flow gave the layout of r61 again: overflow 4,714 tracks, routed slack +7.4 and +12.7 ps on the flow's extraction, and +7.2 and +13.4 ps with the spares. The views equal the committed ones (rebuilt 5 of 5).

Project checks
--------------

Every project check of both layouts passed, with the two items that signoff/pending lists open::

    OPEN utilization: 64.9% (cells 18864 um2, macros 28544 um2, core 73064 um2), target 62% (listed in signoff/pending)
    OPEN global_route_overflow: 4714 tracks of overflow (listed in signoff/pending)
    PASS tree_setup_slack: worst setup slack 4.1 ps
    setup wns 7.2 ps, tns 0 ps; hold worst fast 13.4 ps          (spares-check-final, func)
    PASS skew_slow: 35.7 ps between the registers (294.4 to 330.1 ps), limit 60 ps, 0 registers without arrival
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 490 with polarity as their parity gives
    spare check: flop 155 cells, largest distance 30.65 um; nand 310 cells, largest distance 24.08 um

The layout with its spares has 140,288 cells (2,015 spare and tie cells), 19.3% SLVT, and 11,899 hold delay cells (11,744 in the flow's final layout, and the 155 spare HB2xp67).

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  bench        16 of 16 items passed, 646 s
    PASS  coverage     3 of 3 items passed, 646 s
    PASS  rtl          7 of 7 items passed, 881 s
    PASS  electrical   13 of 13 items passed, 1012 s
    PASS  slack        45 of 45 items passed, 1016 s
    PASS  power        4 of 4 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  gatesim      24 of 24 items passed, 2540 s
    PASS  drc          3 of 3 items passed, 3837 s
    PASS  mutants      2 of 2 items passed, 4145 s
    PASS  clocks       16 of 16 items passed, 7753 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record

The bench check ran ``+test=merge,puts_among_hits,live_get_puts,update_read_behind_hits`` among its twelve runs, and gatesim ran the same twelve on the synthesized and the final netlists. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +13.2 ps
     - +96.1 ps
     - +141.1 ps
   * - Setup, shift
     - +3,433.3 ps
     - +3,592.4 ps
     - +3,656.4 ps
   * - Hold, both modes
     - +16.5 ps
     - +20.9 ps
     - +9.5 ps

Power 322.0 mW at TT (macros 271.5 mW); static drop 2.14% on VDD (14.9 mV) and 2.45% on VSS (17.1 mV); clock skew 33.8 ps and latency 300.1 ps by sign-off's count, port skew 20.3 ps against 35.5 ps; coverage 99.6% of lines and 99.4% of branches; mutants 29 of 30 and 20 of 20; 104,799 synthesized cells by sign-off's count (104,834 by the flow's); cell area 21,759.1 um2; wire length 2.17 m; DRC 0 violations on 160 of 800 windows; router violations 0. The rtl check notes that 7 of 101,028 compare points rest on 20,000 random cycles rather than a proof. runs/signoff.csv holds the figures that the run recorded.

The worst hold, +9.5 ps at FF, lies on the path from a bank's write register (gen_bank[1].u_bank.write_data_q[214]) to a data macro's wd_in, whose timing view is typical only. It is 0.8 ps below 2.2's +10.3 ps, and the project's own report on the flow's extraction reads +13.4 ps for the layout with its spares.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` then ran on the same build, in 151 minutes for the whole target. Every project check passed again, and sign-off compared the figures that r62 had recorded::

    PASS  slack        45 of 45 items passed, 1260 s
    PASS  clocks       16 of 16 items passed, 8614 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults
