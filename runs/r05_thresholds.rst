r05: the SLVT share after placement
===================================

Synthesis left 16.9% of the cells in SLVT. After placement the share was 31.3% in r04 and 49.2% in a later run of the same netlist, although setup slack hardly moved. Timing repair in global placement swaps thresholds on every failing path, and about 8,600 endpoints failed. Most of the SLVT cells in r04 were repair inverters (18,234 cells named rebuffer). A trial that barred SLVT buffers and inverters only moved the swaps to the scan flops (13,293 SDFH cells in SLVT) and left the share at 30.6%.

Two fixes were tried. Keeping each cell's threshold while sizing (r05) held the share at 12.2% but cost 147 ps of worst slack. A recovery step before legalization (r07) keeps the repair as it is, then turns the SLVT cells with the most setup slack back to LVT until 27.5% of the cells are left in SLVT:

::

   [INFO FLW-0951] thresholds: 53006 SLVT of 107792 cells, 23364 turned to LVT, 27.5% left

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT share
     - Worst setup slack
     - Total negative slack
   * - r04
     - 31.3%
     - -257.8 ps
     - -960 ns
   * - r05, threshold kept
     - 12.2%
     - -404.5 ps
     - -1,345 ns
   * - r07 before the recovery step
     - 49.2%
     - -181.5 ps
     - -478 ns
   * - r07
     - 27.5%
     - -181.5 ps
     - -516 ns

The recovery step stays. Its cost in total negative slack should fall once the long paths of the RTL are shortened, because fewer paths will need SLVT cells. The power recovery pass before it changed no cell in r07, since no endpoint that it could give slack from was left.
