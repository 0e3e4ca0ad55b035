r25 to r29: clock tree, hold repair and global routing
=====================================================

These runs take the flow past placement with two new stages, ``make cts`` and ``make route-global``. The RTL is the working tree after commit 5e249d8, with the timing changes that the RTL was taking at the time, synthesized to 90,049 cells. Timing is from ``scripts/report_timing.tcl`` on the clock-tree database, with propagated clocks, port budgets from the mean arrival, 5% OCV and wires estimated from the placement.

Clock tree
----------

The tree is built with the skew bounded to 40 ps and clock wires estimated as M5. After it the constraints are read again with the tree marked as built, so that the port budgets count from the mean arrival at the registers, and setup and then hold are repaired, hold at both corners with a 10 ps margin and the HB1xp67 to HB4xp67 delay cells freed.

Three ways of putting the 52 macro clock pins on an earlier branch were tried, and none was kept:

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock pins
     - Result
   * - r25
     - taken off before the tree, hung on the input of the nearest last-stage buffer of the ungated tree
     - up to 1,321 ps of wire at FF to a macro, 7,874 hold endpoints, hold repair stopped at its buffer limit (25,238 cells)
   * - r26
     - the same, picked by the distance to the driving buffer
     - 92 um of added clock wire, macros 70 to 150 ps late, 13,706 hold cells
   * - r28
     - left on the tree, then moved to the input of their own last buffer where it is driven from within 20 um
     - 17 of 52 moved, six register file clocks on one BUFx3, macro arrivals from 261 ps late to 18 ps early, register skew 70.3 ps at SS
   * - r29
     - left on the tree as ordinary sinks
     - offset -10.5 to 12.5 ps at SS, -6.8 to 5.9 ps at FF, register skew 21.2 ps

The ungated part of the tree has no buffers near most macros, because the registers around them are behind clock gates, and a moved pin loads a buffer that the tree did not size for it. The offset needs the tree builder to place the macros one level up while it sizes that level. r29 is kept, and the 50 ps macro hold is left to delay cells alone.

Figures of r29 from ``scripts/report_clock.tcl``, without the OCV derates:

::

   PASS skew_slow: 21.2 ps between the registers (272.0 to 293.2 ps), limit 60 ps, 0 registers without arrival
   PASS insertion_slow: 293.2 ps at the latest register, mean 281.8 ps, limit 380 ps
   macro offset at the slow corner: -10.5 to 12.5 ps ahead of the mean register, 52 of 52 macro clock pins
   PASS skew_fast: 26.2 ps between the registers (174.8 to 201.0 ps), limit 60 ps, 0 registers without arrival
   PASS insertion_fast: 201.0 ps at the latest register, mean 185.3 ps, limit 380 ps

The ring_clk tree has 242 sinks, 182.9 to 184.1 ps of latency and 1.1 ps of skew.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - Setup WNS, TNS at SS
     - -86.3 ps, -132 ns
     - -87.2 ps, -137 ns
   * - Worst hold, SS and FF
     - 8.0 ps, -17.9 ps
     - 10.0 ps, -15.5 ps
   * - Cells, area
     - 120,212, 18,887 um2
     - 118,087, 18,624 um2
   * - Hold delay cells
     - 6,490
     - 5,366
   * - SLVT share
     - 29.8%
     - 24.5%
   * - Global-route overflow
     - 14,734
     - 12,087

The worst setup paths run from the tag capture registers of one bank through the hit and write line logic to the data macros of the others (depth 20 to 24), and from net_cmd_ready into the clock gate of the command register. Shift mode (5 ns) has 3,218 ps of setup slack, and its hold misses are those of the functional mode.

Hold repair reported its 10 ps margin met, but the report on the saved database finds 1,437 endpoints below zero at FF: 965 scan inputs, 384 data inputs and 88 macro inputs. The difference between the two estimates was not found.

The global-route overflow grew from 5,320 (r22, placement only) to 12,087, because the clock tree, the hold cells and the setup repair add 7,000 cells, and the new RTL moved the write line logic. 6,781 tracks of it are on M6, at the pin edges of the inner columns and around the mouth of bank 3 (tightest at 173.3, 109.4 um). No edge is short of real tracks.

doc/layout_placed.png now shows the placement of r29.

Not run
-------

Detailed routing, fill, the GDS and the rule report on a routed database, because the overflow and the setup slack are not yet near their targets. Sign-off's slack and electrical checks were not run on these layouts. The overflow, setup and hold misses stand in signoff/pending.
