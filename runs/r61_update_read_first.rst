r61: layout of the 2.3 RTL
==========================

r61 is the first layout of the RTL of 5cf7262, in which a put slot's read of a part line goes first in its bank after a hit in S2 has kept it back. It ran the flow in the development build at 8 threads, from synthesis through the spare stage, then every project check of both layouts.

Cause and mend
--------------

A put slot that owes a part-line update reads the line's way before it lays the put's bytes over it. In 2.2 it read only in a cycle in which S2 could not read that bank and the bank's held write did not go first. With a load hitting the bank in S2 every cycle that cycle never came. The slot stayed busy until its merged line was captured, and since the slots are granted in turn, no put of any line was granted once the turn reached it. In the testbench's ``+test=update_read_behind_hits`` on the RTL of 40058e8, k part-line stores to cached lines of a bank kept k puts of another bank, and every later put, in their entries for as long as the loads went on (330 to 335 cycles, until the loads stopped)::

    error: bank 0, 1 part-line stores, update mode: 1 of 5 puts left more than 60 cycles after their stores, the last after 330

Each bank now has a side-first flag beside its write-first flag. A hit in S2 that keeps a waiting slot's read back sets it at the next edge, and the edge after a slot reads the bank clears it. While it is set, S2 takes no hit read of that bank and a load in S2 that may read it waits, so the slot reads. On the RTL of 5cf7262 every put of the test leaves 36 to 43 cycles after its store, and the loads run at 0.976 to 0.988 per cycle (4 to 8 request cycles lost for one to four updates). Synthesis gives 104,834 cells, 31,096 of them registers (2.2: 104,159 and 31,092).

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (r61)
     - 2.2 (r59)
   * - Starting utilization
     - 64.9%
     - 64.7%
   * - Global-route overflow
     - 4,714 tracks
     - 5,053 tracks
   * - Setup behind the tree (estimate)
     - +4.1 ps
     - +2.0 ps
   * - Routed setup and hold, check-slack
     - +7.4 and +12.7 ps
     - +8.0 and +16.0 ps
   * - With the spares, spares-check-slack
     - +7.2 and +13.4 ps
     - +7.9 and +11.8 ps

Report lines::

    OPEN utilization: 64.9% (cells 18864 um2, macros 28544 um2, core 73064 um2), target 62% (listed in signoff/pending)
    OPEN global_route_overflow: 4714 tracks of overflow (listed in signoff/pending)
    PASS tree_setup_slack: worst setup slack 4.1 ps
    PASS skew_slow: 35.5 ps between the registers (294.4 to 329.9 ps), limit 60 ps, 0 registers without arrival
    PASS skew_fast: 27.9 ps between the registers (192.0 to 219.9 ps), limit 60 ps, 0 registers without arrival
    spare plan: 155 groups at a pitch of 18.9 um, 52 moved off a macro by up to 5.67 um
    spare check: flop   155 cells, largest distance  30.65 um (hold60317), mean  9.44 um

check-floorplan, check-flow, check-gates, check-route, check-rules, check-final, report-clock, equiv, scan-shift and reset-x passed on the flow's layout, and the same checks of the layout with its spares passed, with spares-check-spares (every standard cell within 24.1 to 30.7 um of a spare of each kind). The flow's layout has 138,273 cells, 19.5% SLVT, and 11,744 hold delay cells. ``make spares-compare-views`` found the new timing models within 0.7 ps of flat timing of the layout at each of the 66 compared port figures. The LEF abstract is unchanged.

``signoff run signoff/stpw.toml --only lock,design,bench,coverage,mutants`` on this RTL, with the bench of 04f9728, passed: all 12 runs, coverage 99.6% of lines and 99.4% of branches, mutants 29 of 30 and 20 of 20, with survivor 9, the known equivalent, left. No mutant of this draw lies in the new flag's logic. ``signoff run signoff/stpw.toml --only slack`` on the layout with its spares read +13.2 ps of setup and +9.5 ps of hold, and passed 45 of 45 items.

Not run in r61: the whole sign-off, which the closing run makes on a clean clone.
