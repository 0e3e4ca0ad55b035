stpw release 1.0
================

Release 1.0 is the first hand-off of stpw to chip integration. It contains the RTL, the constraints, the flow that builds the routed block from them, the sign-off configuration and the hand-off views. The views are built from the final routed database of the closing sign-off run, and "stpw integration guide" says how to use them.

Sign-off
--------

The release is commit 5374cea. The closing run r48 built it from a clean checkout with build/ empty, at 8 threads, and ran every project check, the views and the whole sign-off on that build with ``make signoff SIGNOFF_ARGS=--record``. It ended SIGNOFF PASS, with 29 checks passed and frozen, antenna, levels, faults and record not applicable, in 112 minutes 48 seconds for the whole target. The release run then ran ``signoff run signoff/stpw.toml -j 4 --release`` on the same build, after the record of r48 had been committed. It ended SIGNOFF PASS in 100 minutes 45 seconds, with 30 checks passed, the record check 20 of 20 against the figures of r48, and frozen, antenna, levels and faults not applicable. The record of run r48 gives the report lines of both.

The layout is that of r47c exactly: the same flow figures, clock report and sign-off timing. Sign-off's rebuilt check held the committed LEF and Liberty, which were refreshed from r47c, to the views that r48 rebuilt.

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
     - run record r48

What was run and what was not
-----------------------------

- Every check of the sign-off command ran. Its DRC deck covered 160 of the die's 800 windows, and its LVS traced the GDS's metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck for this flow.
- The SRAM and register file macros have typical views only. Every figure through a macro, timing at SS and FF, power and the drop that their power causes, is an estimate.
- The models agree with flat timing within 0.6 ps at every port but the two ready inputs, where they are up to 5.4 ps pessimistic, and no model is more than 0.23 ps optimistic at any port ("stpw integration guide", section Views).
- Global routing overflows its 25% reserve by 4,223 tracks at the pin edges of the inner data columns, after three attempts (r44). signoff/pending lists it, no sign-off check reads it, and detailed routing is clean.
