r25 to r30: clock tree, hold repair and global routing
=====================================================

These runs take the flow past placement with two new stages, ``make cts`` and ``make route-global``. r26 to r29 synthesized the RTL working tree after commit 5e249d8, which held the timing changes that were then committed as b5ca682 and ffcdafb. r30 synthesized ffcdafb, with the same 90,049 cells. Timing is from ``scripts/report_timing.tcl`` on the clock-tree database, with propagated clocks, port budgets from the mean arrival, 5% OCV and wires estimated from the placement.

Clock tree
----------

The tree is built with the skew bounded to 40 ps and clock wires estimated as M5. After it the constraints are read again with the tree marked as built, so that the port budgets count from the mean arrival at the registers, and setup and then hold are repaired, hold with a 10 ps margin and the HB1xp67 to HB4xp67 delay cells freed.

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

Hold repair reported its 10 ps margin met, but the report on the saved database finds 1,437 endpoints below zero at FF: 965 scan inputs, 384 data inputs and 88 macro inputs. The stages of r25 to r29 had read the SS libraries alone, because the corner list had dropped out of flow/config.mk, so hold was repaired at SS only. r30 repairs it at both corners.

The global-route overflow grew from 5,320 (r22, placement only) to 12,087, because the clock tree, the hold cells and the setup repair add 7,000 cells, and the new RTL moved the write line logic. 6,781 tracks of it are on M6, at the pin edges of the inner columns and around the mouth of bank 3 (tightest at 173.3, 109.4 um). No edge is short of real tracks.

Both corners (r30)
------------------

With the corner list back in flow/config.mk every stage times SS and FF, and placement, the tree and global routing were run again from the synthesis of ffcdafb.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - Setup WNS, TNS at SS
     - -87.2 ps, -137 ns
     - -94.7 ps, -184 ns
   * - Worst hold, SS and FF
     - 10.0 ps, -15.5 ps
     - 11.7 ps, 9.6 ps
   * - Cells, area
     - 118,087, 18,624 um2
     - 129,525, 19,376 um2
   * - Hold delay cells
     - 5,366
     - 17,215
   * - Register skew, insertion at SS
     - 21.2 ps, 293.2 ps
     - 21.3 ps, 297.4 ps
   * - Register skew, insertion at FF
     - 26.2 ps, 201.0 ps
     - 24.7 ps, 201.9 ps
   * - Macro offset at FF
     - -6.8 to 5.9 ps
     - -19.6 to 4.5 ps
   * - Global-route overflow
     - 12,087
     - 5,033

Hold repair found 14,125 endpoints below the margin at FF and added 13,044 delay cells, about twice the plan's estimate. Most are scan inputs fed straight from the previous flop of the chain, whose clocks come from different leaf buffers. Shift mode has 3,293 ps of setup slack and the same hold slack. The worst setup paths are the store buffer's entry state after the merge's read port grant (depth 29 to 30) and the write line (depth 20 to 22):

::

   -94.7  depth 30  u_rsp_merge.serve_index_q[3]$_DFFE_PP_/QN -> u_store_buffer.state_q[27]$_DFFE_PP_/D
   -94.3  depth 22  u_req_pipe.s2_gt_index_q[1]$_DFFE_PP_/QN -> gen_bank[2]...u_data_pair0_hi.u_macro/wd_in[41]

Of the 5,033 tracks of overflow, 3,210 are on M6. Nearly all of it lies in one strip, x from 160 to 180 um, along the pin edge of the inner east columns and through the middle band where the store register files stand east of the centre. The west side is nearly clear.

r31 moved the store register files from east of the centre to the centre of the band, to clear that strip. The overflow rose to 9,324 tracks, now at the west mouths (tightest at 61.6, 109.4 um), and setup fell to -167.1 ps, so the files stay where r30 has them. r32 moved them only 12 um west, clear of the east channels, and the overflow came out at 5,470 tracks with -84.7 ps of setup, which is within the spread of placements and no gain.

The early sign-off of the r30 placement (``signoff run signoff/stpw.toml --early build/flow/placed.def``) ended SIGNOFF PARTIAL, with lock, placement, constrained, exceptions and sdc passing:

::

   PASS  placement    2 of 2 items passed, 14 s
   PASS  constrained  19 of 19 items passed, 291 s
   SIGNOFF PARTIAL stpw (not signed off): 5 passed

doc/layout_placed.png now shows the placement of r30.

Not run
-------

Detailed routing, fill, the GDS and the rule report on a routed database, because the overflow and the setup slack are not yet near their targets. ``--only slack,electrical`` on the global-route DEF of r30 failed both checks at once, because extraction found no routed net, so sign-off's slack and electrical figures wait for a routed layout. The overflow and the setup miss stand in signoff/pending.
