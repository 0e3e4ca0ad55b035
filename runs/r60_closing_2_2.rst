r60: closing run of release 2.2
===============================

r60 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 40058e8 with build/ empty, at 8 threads, in 153 minutes for the whole target (about 25 for synthesis, the flow, the spare stage, the project checks and the views, the rest in sign-off at ``-j 4``). The flow gave the layout of r59 again: overflow 5,053 tracks, routed slack +8.0 and +16.0 ps on the flow's extraction, and +7.9 and +11.8 ps with the spares. The views equal the committed ones (rebuilt 5 of 5).

Project checks
--------------

Every project check of both layouts passed, with the two items that signoff/pending lists open::

    OPEN utilization: 64.7% (cells 18698 um2, macros 28544 um2, core 73064 um2), target 62% (listed in signoff/pending)
    OPEN global_route_overflow: 5053 tracks of overflow (listed in signoff/pending)
    PASS tree_setup_slack: worst setup slack 5.6 ps
    setup wns 7.9 ps, tns 0 ps; hold worst fast 11.8 ps          (spares-check-final, func)
    PASS skew_slow: 44.0 ps between the registers (297.9 to 341.8 ps), limit 60 ps, 0 registers without arrival
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 490 with polarity as their parity gives
    spare check: flop 155 cells, largest distance 30.70 um; inv 310 cells, largest distance 24.35 um

The setup behind the tree reads +5.6 ps where r59 read +2.0 ps on the same layout, because the timing report now takes the port budgets' reference after its parasitics (13c0efd). The layout with its spares has 142,350 cells (2,015 spare and tie cells), 22.9% SLVT, and 12,471 hold delay cells (12,316 in the flow's final layout, and the 155 spare HB2xp67).

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  bench        16 of 16 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 581 s
    PASS  coverage     3 of 3 items passed, 989 s
    PASS  electrical   13 of 13 items passed, 1230 s
    PASS  slack        45 of 45 items passed, 1236 s
    PASS  power        4 of 4 items passed, 1413 s
    PASS  rtl          7 of 7 items passed, 1715 s
    PASS  ir           2 of 2 items passed, 1897 s
    PASS  gatesim      24 of 24 items passed, 3113 s
    PASS  drc          3 of 3 items passed, 4406 s
    PASS  mutants      2 of 2 items passed, 4630 s
    PASS  clocks       16 of 16 items passed, 7884 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record

Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +11.3 ps
     - +92.5 ps
     - +138.0 ps
   * - Setup, shift
     - +3,464.1 ps
     - +3,605.6 ps
     - +3,669.7 ps
   * - Hold, both modes
     - +14.5 ps
     - +15.9 ps
     - +10.3 ps

Power 322.7 mW at TT (macros 271.5 mW); static drop 2.14% on VDD (15.0 mV) and 2.44% on VSS (17.1 mV); clock skew 45.2 ps and latency 307.7 ps by sign-off's count, port skew 28.3 ps against 35.5 ps; coverage 99.6% of lines and 99.4% of branches; mutants 29 of 30 and 20 of 20; 104,124 synthesized cells by sign-off's count (104,159 by the flow's); cell area 21,945.0 um2; wire length 2.20 m; DRC 0 violations on 160 of 800 windows; router violations 0. The rtl check notes that 7 of 101,016 compare points rest on 20,000 random cycles rather than a proof. runs/signoff.csv holds the figures that the run recorded.

Not run: a release run (``--release``), which would take about as long again and did not fit before the session's landing time.
