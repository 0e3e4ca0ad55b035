r02: first synthesis of the full design
=======================================

The first full synthesis (r01) gave 86,479 cells, 25,674 of them registers, and 41,444 um2 with the macros, so about 12,900 um2 of cells. That is close to the plan's 82,000 cells and well below the 110,000 that one sign-off level holds, so BANKS stays at 4. The estimate missed the clock by 133 ps, and synthesis then relaxed the whole clock.

The worst estimates included the reset-gated ready outputs, which synthesis timed with the 158 ps clock tree latency that it assumes by default:

::

   Path from u_core_reset.rst_early_q$_DFF_P_/QN to net_cmd_valid: ... is needed at 58.117, slack -106.868

Port budgets in the constraints count from the mean clock arrival at the registers, so the tree's latency cancels on port paths as it does between registers. The synthesis script now estimates no tree latency. r02 then missed by 88 ps, with 87,153 cells and 12,999 um2 of cells, 16.9% of them SLVT. The later synthesis of commit 0cdd3d0 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst estimate
     - Cells
     - Cell area
   * - r01
     - -133 ps
     - 86,479
     - 12,900 um2
   * - r02
     - -88 ps
     - 87,153
     - 12,999 um2

The paths that remain are logic depth in the RTL, listed in the record of r07. Figures of both runs are synthesis estimates without placement.
