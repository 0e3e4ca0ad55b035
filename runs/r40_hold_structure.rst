r40: hold delay cells by endpoint, and scan chains restitched by clock leaf
===========================================================================

The r39 layout (RTL f7c94f7) carries 14,211 delay cells from hold repair after the clock tree and 20,202 after the two rounds of the routed ECO. These runs find which endpoints they pad, and take most of them out by ordering the scan chains along the leaves of the built tree. The figures of r39 are from its build in build/flow, whose clock report repeats the r39 record exactly. The restitched layout was built from the same placement (3_place.odb) in a separate build folder, through the clock tree, global and detailed routing and both ECO rounds.

Hold delay cells by endpoint
----------------------------

scripts/hold_cells.tcl reads a database in the place-and-route tool, with both corners, propagated clocks and the constraints' derates, as hold repair sees them. It takes the cells that hold repair inserted, which the repair names holdN (all are HB1xp67 to HB4xp67 cells at LVT), and puts each in the class of the endpoint of the worst hold path through it:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
   * - scan_input
     - SI pin of a scan flop
   * - sram_input
     - Data, address or mask pin of a macro
   * - port_register
     - Other register pin, on a path from an input port
   * - register
     - Other register pin, on a path from a register

For each class it prints the cells, their area, the endpoints and the worst hold slack over those endpoints at FF and at SS, as a table and as ``hold_class`` lines. It fails when it finds no such cell, or a cell with no hold path or whose path ends elsewhere (an output port, say). tests/hold_cells_test.sh sees it fail on a cell that pads an output port, on a layout without hold cells and on a missing layout. On the clock-tree database the parasitics are estimated from the placement, and on the routed one they are extracted.

The HB cells that the report does not count (2,753 after the tree in r39) are port buffers, rebuffers and the two reset removal delays, which the sizer or the flow put on HB masters. scripts/report_timing.tcl counts all HB cells, so its figure is the sum of both.

Cause
-----

In r39, 12,190 of the 14,211 cells after the tree pad scan inputs. The chains are stitched by location after the first global placement, before the tree exists, and 20,767 of the 27,616 links between flops join two flops whose clocks come from different leaf nets. Without common clock buffers the hold check on such a link pays the skew between the leaves and the derates on both branches. The flop's clock to QN delay with a short wire does not cover that at FF.

Restitching the chains
----------------------

flow/restitch.tcl runs at the start of flow/clock_repair.tcl, once the tree is built and before setup and hold repair. It traces each chain from scan_in[i] through the flops to scan_out[i], groups each clock's flops by the net at their clock pins, orders the groups in a snake over 10 um bands by their centroids, and walks each group from the flop nearest the last one. Each clock keeps its chain ports (63 on core_clk, scan_in[63] on ring_clk), and the order is cut into balanced chains of at most 700 flops. The scan inputs and the input of each scan output buffer are connected again, buffers and inverters left driving nothing are removed, and scan_chains.txt is written anew for the shift simulation.

::

    [INFO FLW-0979] restitch: 64 chains, lengths 236 to 436, leaf changes 20767 before and 1811 after, flop to flop distance 96195 um before and 97519 um after, 88 buffers removed

Results
-------

Figures after the tree are from scripts/report_timing.tcl (make report-cts), and the routed figures from the ECO logs and scripts/report_clock.tcl (make report-clock), all on the flow's own estimates or extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - r40
   * - Endpoints below the hold margin at the tree
     - 14,419
     - 3,622
   * - Hold repair cells, tree and routed
     - 14,211, 20,202
     - 2,652, 4,493
   * - HB cells at the tree (report-cts)
     - 16,964
     - 5,490
   * - Cells at the tree, area
     - 128,917, 19,647 um2
     - 117,044, 18,894 um2
   * - Cells routed (no taps, fill or decaps), area
     - 134,911, 20,000 um2
     - 118,888, 19,002 um2
   * - Setup WNS, TNS at the tree (SS)
     - -27.0 ps, -413 ps
     - -27.5 ps, -949 ps
   * - Worst hold at the tree, SS and FF
     - 10.8 ps, 8.9 ps
     - 11.1 ps, 10.0 ps
   * - SLVT share at the tree
     - 18.7%
     - 21.5%
   * - Global-route overflow, wire length
     - 5,173 tracks, 2,337,717 um
     - 5,455 tracks, 2,330,854 um
   * - Setup and hold, detailed route
     - -24.7 ps, -9.0 ps
     - -21.2 ps, -9.3 ps
   * - Setup and hold, ECO round 1 (cells added)
     - -6.4 ps, +0.6 ps (2,782)
     - -9.7 ps, +8.2 ps (1,752)
   * - Setup and hold, ECO round 2 (cells added)
     - +0.1 ps, +9.8 ps (3,212)
     - -10.6 ps, +9.7 ps (92)
   * - Register skew and insertion, SS
     - 43.2 ps, 321.5 ps
     - 45.3 ps, 321.1 ps
   * - Register skew and insertion, FF
     - 28.8 ps, 211.8 ps
     - 28.6 ps, 210.4 ps

Hold cells by class after the tree (scripts/hold_cells.tcl on 4_cts.odb, worst slack at the class's endpoints in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - r39 cells
     - r39 area
     - r39 FF, SS
     - r40 cells
     - r40 area
     - r40 FF, SS
   * - scan_input
     - 12,190
     - 744.3 um2
     - 10.4, 19.9
     - 923
     - 56.3 um2
     - 10.7, 30.9
   * - sram_input
     - 1,492
     - 103.6 um2
     - 14.9, 71.6
     - 1,203
     - 85.2 um2
     - 17.1, 76.8
   * - port_register
     - 490
     - 33.0 um2
     - 15.5, 22.8
     - 489
     - 33.6 um2
     - 16.2, 23.2
   * - register
     - 39
     - 2.3 um2
     - 14.4, 48.3
     - 37
     - 2.2 um2
     - 14.0, 47.1
   * - Total
     - 14,211
     - 883.1 um2
     -
     - 2,652
     - 177.3 um2
     -

The same on 5_route.odb, on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Class
     - r39 cells
     - r39 area
     - r39 FF, SS
     - r40 cells
     - r40 area
     - r40 FF, SS
   * - scan_input
     - 16,971
     - 1,024.3 um2
     - 12.4, 26.3
     - 1,488
     - 89.3 um2
     - 15.7, 39.2
   * - sram_input
     - 1,748
     - 118.6 um2
     - 13.0, 66.7
     - 1,477
     - 101.6 um2
     - 14.4, 67.6
   * - port_register
     - 1,345
     - 83.7 um2
     - 13.9, 21.4
     - 1,358
     - 85.0 um2
     - 15.9, 20.0
   * - register
     - 138
     - 8.2 um2
     - 12.9, 41.4
     - 170
     - 10.0 um2
     - 14.3, 44.2
   * - Total
     - 20,202
     - 1,234.7 um2
     -
     - 4,493
     - 286.0 um2
     -

The restitched chains take 15,709 hold delay cells, 16,023 cells in all and 998 um2 of cell area out of the routed layout. Most of the saving after the tree is on the scan inputs, and in the ECO most of it is in the second round, which added 92 cells instead of 3,212. The global-route overflow rose by 282 tracks (5%) with 0.3% less wire, most of it on M6 (4,257 against 4,172 tracks) at nearly the same tightest place (61.6, 223.4 um against 61.6, 222.3 um).

On the routed r40 layout, make check-route, check-rules, scan-shift, reset-x, test-gate-checks and equiv passed:

::

    PASS route_violations: 0 violations left by the router (route, ECO round 1, ECO round 2)
    PASS clock_trunks: 0 faults: 0 segments below M5 and 0 unrouted nets among 750 trunk nets (1871 leaf nets)
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 436 with polarity as their parity gives
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles checked
    Verdict: EQUIVALENT (exit 0)

SRAM inputs and finding R11
---------------------------

Hold delay cells pad 1,429 of the 6,480 macro data, address and mask pins after the tree in r39 (1,492 cells, 103.6 um2), and 1,647 after the ECO (1,748 cells, 118.6 um2). The worst hold at any macro input pin is +12.0 ps at FF after the tree and +13.0 ps on the routed wires. With the chains restitched, the macro inputs hold about a third of the cells left (1,203 after the tree, 1,477 routed), and the worst hold at a macro input pin at FF is +10.1 and +14.1 ps.

An earlier branch for the 52 macro clock pins (finding R11 of "Design review") would take its offset at FF off the hold slack of every macro input. On the routed r39 layout, 200 macro input pins have less than 20 ps of hold slack at FF, 1,162 less than 30 ps and 2,527 less than 40 ps. An offset of 23 ps at FF, the review's figure for 40 ps built at SS, would put about 1,000 pins below the ECO's 5 ps margin (those with less than 28 ps now), padded or not, and each would need up to 23 ps more delay at FF. That is well below the review's budget of one delay cell on each of the 6,480 pins, and the 998 um2 that the restitched chains free is about 16,000 HB1xp67 cells. Whether the branch is worth building depends on the setup that it gains on the macro read paths, which these runs did not measure.

Not run and open
----------------

- Sign-off was not run on the r40 layout. Every slack above is the flow's own.
- The routed r40 layout misses setup by 10.6 ps in the flow's extraction, at the enable of u_net_if.u_data_gate from net_cmd_ready (-13.0 ps when timed with the constraints' derates on the same extraction, against +0.7 ps for the r39 layout). The ECO clocked the same three cells later as in r39 but not this gate, and its second round could not repair the path. This is the port budget miss of r38 on another gate, most likely exposed by the changed placement after the tree rather than by the chain order itself. It needs the ECO's rule for clock gates, or a margin on that enable, before the restitch can replace r39.
- Setup TNS at the tree grew from -413 to -949 ps at the same WNS.
- The clock tree stage now writes scan_chains.txt again, so the file no longer describes 3_place.odb. The gate-level checks read it only with the routed database. "stpw verification", section "Scan shift", still says that the stitching writes the file beside the placed database.
- The restitch keeps the balanced cut of the stitching and does not move cuts to the group boundaries. The 1,811 leaf changes left are the links between groups, and 923 scan inputs still have a delay cell after the tree.
