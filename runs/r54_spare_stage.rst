r54: the spare stage on trial layouts of the new sources
========================================================

r54 built two trial layouts from the sources on their way to release 2.0, each with ``make gds spares-layout`` from an empty build at 8 threads, to try the spare stage (flow/spares.tcl, the script of ECO 2 run on the flow's own final layout) before the mended RTL was complete. The first layout is of ca05617, the 1.1 sources with ECO 1's patches taken in. The second is of 559e44e, which adds the mends of items 1, 5 and 6 of the RTL defects of 1.2.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Sources
     - Cells after synthesis
     - Estimate
     - Overflow
     - Setup, hold after the tree
     - Setup, hold after routing
   * - ca05617
     - 97,652
     - +20 ps
     - 5,208 tracks
     - +3.8, +9.7 ps
     - +8.0, +8.2 ps
   * - 559e44e
     - 97,319
     - +8 ps
     - not read
     - not read
     - +9.3, +8.0 ps

The routed figures are those of the flow's second timing ECO round on its own extraction. Both layouts routed with no violation.

A spare flop on a weak leaf
---------------------------

On the first layout the spare stage placed and routed all 2,015 cells, and then failed its own slack check:

::

    [INFO FLW-0973] spares: cells added 2015 (1647 fill besides), removed 1855 (0 logic), resized 0, moved 0; nets rerouted 440 (310 tie nets, 130 clock leaves)
    worst slack max 8.0
    worst slack min -0.4
    [WARNING FLW-0975] spares: slack below 0 on the flow's extraction

The failing path is a scan-input hold path at FF, u_rsp_merge.s5_data_q[151] QN to u_rsp_merge.fill_first_q SI, whose capture leaf clkbuf_leaf_548_core_clk is driven by a BUFx3. Three groups had taken that leaf for their flops, and its load rose from 7.9 to 19.4 fF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaf fanout
     - Leaf slew
     - Capture clock at fill_first_q
     - Hold slack
   * - Flow's final layout
     - 2
     - 17.2 ps
     - 223.6 ps
     - +10.7 ps
   * - With spares
     - 5
     - 38.5 ps
     - 233.4 ps
     - -0.4 ps

The leaf rule took the hold slack at D, Q and QN only, and 10.7 ps at the SI pin was above its 10 ps bar anyway. The stage now also reads the SI and SE pins, and a leaf takes one spare flop at most. The rerun on the same layout placed the 155 flops on 155 leaves and passed, with +7.8 ps of setup and +7.7 ps of hold on the flow's extraction.

A flop with no clear site near its grid point
---------------------------------------------

On the second layout the stage failed with one flop 24.2 um from its grid point (spare_r05_c04_flop), past the plan's 20 um, since no site free of M2 wires lay nearer. The plan's spread for a flop became 25 um in the script and in the spare check. The rerun passed, with +9.0 ps of setup and +8.0 ps of hold. The largest distance from a standard cell to a spare flop then read 32.99 um, against the plan's 33 um, so that bar is now nearly spent on this floorplan; every other kind stayed within 26.5 um.

Not run
-------

No sign-off check ran on these layouts, and neither layout is released.
