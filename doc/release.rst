stpw release 1.0
================

Release 1.0 is the first hand-off of stpw to chip integration. It contains the RTL, the constraints, the flow that builds the routed block from them, the sign-off configuration and the hand-off views. The views are built from the final routed database of the closing sign-off run, and "stpw integration guide" says how to use them.

Sign-off
--------

The closing run r45 built commit 80a7c87 from a clean checkout and ran every project check and the views (make signoff), then the whole sign-off on the same build with --record. The verdict is SIGNOFF FAIL, with 28 checks passed: electrical failed on two scan outputs without a port buffer and on one hold buffer's slew (10 of 13 items), while lock, rebuilt, size, design, structure, grid, placement, crossings, equiv, lvs, bench, coverage, parasitics, slack, corners, rtl, macros, power, routing, ir, gatesim, drc, mutants, clocks, sdc, constrained, exceptions and goals passed, and frozen, antenna, levels, faults and record were not applicable. No run with --release was made. The views of this release come from the r42 layout, which r45 rebuilt exactly: sign-off's rebuilt check passed 4 of 4 on the committed LEF and Liberty. The record of run r45 gives the report lines.

Views and their targets
-----------------------

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - Committed
   * - GDS
     - make gds, make views
     - no
   * - Routed netlist, without fill, tap and decap cells
     - make views
     - no
   * - SPEF for the SS, TT and FF timing
     - make views
     - no
   * - LEF abstract with the reserved M7 tracks open
     - make views; make views-commit refreshes the committed copy
     - views/stpw.lef
   * - Liberty models at SS, TT and FF
     - make views; make views-commit refreshes the committed copies
     - views/stpw_ss.lib, views/stpw_tt.lib, views/stpw_ff.lib
   * - Stand-alone SDC of the func and shift modes
     - make views
     - no
   * - Model against flat timing at the ports
     - make compare-views
     - run record r43

Open items
----------

- The three electrical items above, listed in signoff/pending with their causes.
- The project's equivalence check ends INCONCLUSIVE on the routed netlist, because its checker pairs no register behind the copies of the split clock gates; sign-off's equiv and rtl checks pass.
- Global routing overflows its 25% reserve by 3,805 tracks at the pin edges of the inner data columns, after three attempts; detailed routing is clean.
- The release run (signoff run --release) is still to be made, after the electrical items are mended.
- The SRAM views are typical only, the DRC deck covered 160 of 800 windows, and LVS is a trace of metal to the cells' pins.
