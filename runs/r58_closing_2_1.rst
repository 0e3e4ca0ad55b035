r58: closing run of release 2.1
===============================

r58 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of f9b5b86 with build/ empty, at 8 threads, in 141 minutes for the whole target (about 20 for synthesis, the flow, the spare stage and the views, the rest in sign-off at ``-j 4``). The flow gave layout d of r57 (9c95737) again exactly: overflow 6,486 tracks, setup behind the tree +2.8 ps, routed slack +5.6 and +7.4 ps on the flow's extraction, and +6.2 and +6.3 ps with the spares. The views equal the committed ones (rebuilt 5 of 5).

Project checks
--------------

Every project check of both layouts passed, with the two items that signoff/pending lists open::

    OPEN utilization: 65.9% (cells 19584 um2, macros 28544 um2, core 73064 um2), target 62% (listed in signoff/pending)
    OPEN global_route_overflow: 6486 tracks of overflow (listed in signoff/pending)
    PASS tree_setup_slack: worst setup slack 2.8 ps
    PASS setup_slack: worst setup slack 6.2 ps          (spares-check-final, func)
    PASS hold_slack: worst hold slack 6.3 ps
    PASS skew_slow: 37.8 ps between the registers (305.0 to 342.7 ps), limit 60 ps, 0 registers without arrival
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 504 with polarity as their parity gives
    spare check: flop 155 cells, largest distance 27.86 um; inv 310 cells, largest distance 25.00 um

The layout with its spares has 147,089 cells (2,015 spare and tie cells), 22.4% SLVT, and 12,208 hold delay cells (12,053 in the flow's final layout, and the 155 spare HB2xp67).

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed, 387 s
    PASS  bench        16 of 16 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 563 s
    PASS  electrical   13 of 13 items passed, 1006 s
    PASS  slack        45 of 45 items passed, 1010 s
    PASS  power        4 of 4 items passed, 1373 s
    PASS  rtl          7 of 7 items passed, 1948 s
    PASS  ir           2 of 2 items passed, 2012 s
    PASS  gatesim      24 of 24 items passed, 2625 s
    PASS  drc          3 of 3 items passed, 4301 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4501 s
            note: survivor 9 (all): rtl/stpw_net_if.sv:172: u_net_if.cmd_valid_q stuck at 1 in 'put_taken && cmd_valid_q', in the logic of u_net_if.u_held_data_gate.enable
    PASS  clocks       16 of 16 items passed, 7404 s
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
     - +10.0 ps
     - +93.3 ps
     - +136.0 ps
   * - Setup, shift
     - +3,482.5 ps
     - +3,603.6 ps
     - +3,670.6 ps
   * - Hold, both modes
     - +11.4 ps
     - +8.6 ps
     - +1.3 ps

Power 324.8 mW at TT (macros 271.3 mW); static drop 2.13% on VDD (14.9 mV) and 2.45% on VSS (17.2 mV); clock skew 36.9 ps and latency 310.3 ps by sign-off's count; coverage 99.6% of lines and 99.5% of branches; mutants 29 of 30 and 20 of 20; 109,036 synthesized cells by sign-off's count (109,071 by the flow's); cell area 22,785.8 um2; wire length 2.25 m; DRC 0 violations on 160 of 800 windows; router violations 0. The rtl check notes that 7 of 103,620 compare points rest on 20,000 random cycles rather than a proof. runs/signoff.csv holds the figures that the run recorded.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` then ran on the same build in 138 minutes. Every project check passed again, and sign-off ended ``SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults``, with the same figures as above. Its record check compared them with runs/signoff.csv as committed at f9b5b86, which still held the figures of r57, and passed 22 of 22 within its tolerances (hold 0.001343 ns against -0.001402, within 0.0142). The figures of r58 are committed since.
