stpw release notes
==================

Release 2.3
-----------

Release 2.3 is a new layout of stpw from its RTL, which mends a defect of release 2.2 in the cache update of update-mode puts. The outline, pins, pin order, LEF abstract, supply grid and floorplan are those of 1.0 to 2.2. The function changes as follows ("stpw specification" and "stpw interface" give the behaviour):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Defect of 2.2
     - Behaviour of 2.3
   * - A put slot that owed a part-line update read the line only in a cycle in which no hit in S2 could read its bank. While loads hit that bank every cycle the read never came, the slot stayed busy, and once the slots' turn reached it no put of any line was issued, although the entries had closed
     - A slot's read that a hit has kept back goes first in the next cycle, and a load in S2 that may read the bank waits that cycle. Every put of ``+test=update_read_behind_hits`` leaves 36 to 43 cycles after its store while the loads hit the bank, which then run at 0.976 to 0.988 per cycle (two request cycles for each cycle that a load waits behind an update's read or write)

Synthesis gives 104,834 cells (104,159 for 2.2), 31,096 of them registers. Global routing overflows by 4,714 tracks after the clock tree (5,053 in 2.2), and the starting utilization in the fixed outline is 64.9%, beyond the floorplan check's 62% within 2 points. Both stand in signoff/pending.

The release is commit c8844fc. The closing run r62 built it from a clean clone with build/ empty, at 8 threads: ``make signoff SIGNOFF_ARGS=--record`` ran the flow and the spare stage, every project check of both layouts (the utilization and overflow items open, as signoff/pending lists them), the views and the whole sign-off, which ended ``SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record`` in 145 minutes for the whole target. A release run, ``make signoff SIGNOFF_ARGS=--release`` on the same build, then ended ``SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults`` in 151 minutes, its record check passing 22 of 22 items against r62's figures. runs/r61_update_read_first.rst and runs/r62_closing_2_3.rst give the report lines.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (r62)
     - Hold SS, TT, FF (r62)
   * - func
     - +13.2, +96.1, +141.1 ps (2.2: +11.3, +92.5, +138.0)
     - +16.5, +20.9, +9.5 ps (2.2: +14.5, +15.9, +10.3)
   * - shift
     - +3,433.3, +3,592.4, +3,656.4 ps
     - +16.5, +20.9, +9.5 ps

The worst hold at FF is +9.5 ps, from a bank's write register into a data macro's write data, whose view is typical only. The layout has 140,288 cells with its 2,015 spare and tie cells, 19.3% of them SLVT, and 11,899 hold delay cells. Clock skew and insertion are 35.7 and 330.1 ps at SS and 27.9 and 219.9 ps at FF. Sign-off measured 322.0 mW at TT (2.2: 322.7 mW) and a static drop of 2.14% on VDD and 2.45% on VSS, passed DRC on 160 of 800 windows and LVS, and caught 29 of 30 mutants and 20 of 20 in control logic (r62).

Not run for 2.3: DRC on the windows that sign-off leaves out, LVS with device extraction, and a run on a machine twice as slow. The SRAM views are typical only, so every figure through a macro is an estimate. No simulation drives a spare.

Release 2.2
-----------

Release 2.2 is a new layout of stpw from its RTL, which mends the case of the update-mode store rate that release 2.1 left open. The outline, pins, pin order, LEF abstract, supply grid and floorplan are those of 1.0 to 2.1. The function changes as follows ("stpw specification" and "stpw interface" give the behaviour):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Defect of 2.1
     - Behaviour of 2.2
   * - A put whose line its stores found only in a live get updated the line through S0, one update at a time, and while such updates waited S0 took every other cycle from the host. Stores to lines whose gets were live were taken at 0.63 to 0.95 requests per cycle in an update-mode window
     - Such a put owes no update, because its entry stays live while the get does and the fill lays the entry's bytes over the line. A put updates the cache only where its last store hit, from its put slot, and no update enters the pipeline. Every case of ``+test=live_get_store_rate`` is taken at 1.000 requests per cycle

Synthesis gives 104,159 cells (109,071 for 2.1), 31,092 of them registers, since the update queue, the update stages of the pipeline, the write-back register and each store entry's cached flag are gone. Global routing overflows by 5,053 tracks after the clock tree (6,486 in 2.1), and the starting utilization in the fixed outline is 64.7%, beyond the floorplan check's 62% within 2 points. Both stand in signoff/pending. The routed ECO and the project's timing report now count the port budgets from the mean clock arrival on the routed wires, as sign-off does.

The release is commit 40058e8. The closing run r60 built it from a clean clone with build/ empty, at 8 threads: ``make signoff SIGNOFF_ARGS=--record`` ran the flow and the spare stage, every project check of both layouts (the utilization and overflow items open, as signoff/pending lists them), the views and the whole sign-off, which ended ``SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record`` in 153 minutes for the whole target. runs/r59_live_get_puts.rst and runs/r60_closing_2_2.rst give the report lines.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (r60)
     - Hold SS, TT, FF (r60)
   * - func
     - +11.3, +92.5, +138.0 ps (2.1: +10.0, +93.3, +136.0)
     - +14.5, +15.9, +10.3 ps (2.1: +11.4, +8.6, +1.3)
   * - shift
     - +3,464.1, +3,605.6, +3,669.7 ps
     - +14.5, +15.9, +10.3 ps

The worst hold at FF is +10.3 ps, against +1.3 ps at the host inputs in 2.1. The layout has 142,350 cells with its 2,015 spare and tie cells, 22.9% of them SLVT, and 12,471 hold delay cells. Clock skew and insertion are 44.0 and 341.8 ps at SS and 39.2 and 234.5 ps at FF. Sign-off measured 322.7 mW at TT (2.1: 324.8 mW) and a static drop of 2.14% on VDD and 2.44% on VSS, passed DRC on 160 of 800 windows and LVS, and caught 29 of 30 mutants and 20 of 20 in control logic (r60).

Open in 2.1 and 2.2, and mended in 2.3: a put slot that owed a part-line update read the line only in a cycle without a hit to its bank, so loads hitting that bank every cycle stopped every put after the slot's turn. The testbench's ``+test=update_read_behind_hits`` fails on 2.2.

Not run for 2.2: a release run (``--release``), DRC on the windows that sign-off leaves out, LVS with device extraction, and a run on a machine twice as slow. The SRAM views are typical only, so every figure through a macro is an estimate. No simulation drives a spare.

Release 2.1
-----------

Release 2.1 is a new layout of stpw from its RTL, which mends two RTL defects of release 2.0. The outline, pins, pin order, LEF abstract, supply grid and floorplan are those of 1.0 to 2.0. The function changes as follows ("stpw specification" and "stpw interface" give the behaviour):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Defect of 2.0
     - Behaviour of 2.1
   * - Stores to an update-mode window were taken at 0.14 to 0.96 requests per cycle (0.146 to rewrite 256 cached lines, 0.500 to write fresh lines, 0.961 to 8 lines that close on their timeout), because each put's cache update took an S0 slot and updates passed one at a time
     - A put owes no update when no store of its entry found the line cached or fetched. A put whose way its stores found updates the line from its put slot beside the pipeline, a part line over a read of the way in a cycle that S2 leaves the bank free. Such updates overlap, and four put slots keep a put leaving every cycle. Every stream of the issue's inputs, and part-line stores to cached lines, is taken at 1.000 per cycle. Only a put whose line was found in a live get still updates it through S0
   * - A load outside the region waited for a descriptor fence of the window that its address bits name
     - A host request that fails the region check is in no window and does not wait at a fence, so such a load completes with status 1 in 7 cycles

Synthesis gives 109,071 cells (100,569 for 2.0), 31,960 of them registers: the two added put slots, the update line register and its merge, and each store entry's cache state. Global routing overflows by 6,486 tracks after the clock tree (8,174 in 2.0), and the starting utilization in the fixed outline is 65.9%, beyond the floorplan check's 62% within 2 points. Both stand in signoff/pending. The repair after the clock tree now keeps the buffer or inverter behind each input port, which sign-off's port-buffer check wants.

The release is commit f9b5b86, whose layout is that of 9c95737. The closing run r58 built it from a clean clone with build/ empty, at 8 threads: ``make signoff SIGNOFF_ARGS=--record`` ran the flow and the spare stage, every project check of both layouts (the utilization and overflow items open, as signoff/pending lists them), the views and the whole sign-off, which ended ``SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record``. The closing run r57 before it read the layout of 6c5fe82, whose routed ECO kept a hold margin of 12 ps, and failed slack alone: two host inputs into slot 2 of the host interface missed hold at FF by 1.4 ps. The margin has been 16 ps since 9c95737. A release run, ``make signoff SIGNOFF_ARGS=--release`` on the same build, then ended ``SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults``. runs/r56_update_path.rst, runs/r57_closing_2_1.rst and runs/r58_closing_2_1.rst give the report lines.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (r58)
     - Hold SS, TT, FF (r58)
   * - func
     - +10.0, +93.3, +136.0 ps (2.0: +6.2, +79.9, +120.4)
     - +11.4, +8.6, +1.3 ps (2.0: +8.5, +11.1, +1.5)
   * - shift
     - +3,482.5, +3,603.6, +3,670.6 ps
     - +11.4, +8.6, +1.3 ps

The worst hold at FF is a host input into the host interface's slot 2. The layout has 147,089 cells with its 2,015 spare and tie cells, 22.4% of them SLVT, and 12,053 hold delay cells. Clock skew and insertion are 37.8 and 342.7 ps at SS and 28.1 and 227.8 ps at FF. Sign-off measured 324.8 mW at TT (2.0: 320.1 mW) and a static drop of 2.13% on VDD and 2.45% on VSS, passed DRC on 160 of 800 windows and LVS, and caught 29 of 30 mutants and 20 of 20 in control logic (r58).

Open in 2.1, and mended in 2.2: a put whose line its stores found only in a live get still updated it through S0, and while such updates waited they took every other cycle from the host. Stores to lines whose gets were live were taken at 0.63 to 0.95 requests per cycle in an update-mode window in the testbench's ``+test=live_get_store_rate``, which failed on 2.1.

Not run for 2.1: DRC on the windows that sign-off leaves out, LVS with device extraction, and a run on a machine twice as slow. The SRAM views are typical only, so every figure through a macro is an estimate. No simulation drives a spare.

Release 2.0
-----------

Release 2.0 is a new layout of stpw from its RTL, which mends the RTL defects found in release 1.2 and holds the counter clears of 1.1 in the sources themselves. The outline, pins, pin order, LEF abstract, supply grid and floorplan are those of 1.0 to 1.2. The function changes as follows ("stpw specification" and "stpw interface" give the behaviour):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Defect of 1.2
     - Behaviour of 2.0
   * - A load outside the region waited for a store entry of its window line, and in an update-mode window the block hung
     - A request that fails the region, window or size check carries no store-entry or get-entry match, so a faulting load completes in 7 cycles, and a fault has no other effect
   * - A load waiting on a fill was never completed while hits completed every cycle, and a fill into a bank hit every cycle never reached the macros
     - A bank write that a hit kept back goes first in the next cycle, and a load kept out of the completion queue for 4 cycles stops new completions until it is pushed. A miss among hits one per cycle completes in about 36 cycles
   * - An update-mode put's cache update waited behind hits and held every later put
     - Updates wait in a queue of their own and no longer hold the put register, so puts leave one timeout after their stores
   * - Whole-line stores to distinct lines were taken at one per 3 cycles (one per 6 in update mode)
     - Two put slots let a put leave every cycle: 1.00 request per cycle in an invalidate-mode window, and 0.50 in an update-mode window, where each update takes an S0 slot
   * - A load two cycles behind a store that invalidated its line hit the old line
     - S1 returns to S0 when an invalidation of its set is written at this edge or the next, so the next load fetches the line again at any distance
   * - STREAM_CTRL reserve 63 let a held-back stream take a get entry
     - The reserve is compared in 7 bits, so a reserve of 32 or more holds every stream back

The 7-cycle hit latency is a limit without contention, and a hit may now wait a cycle while a starved write or completion goes first. Dense update-mode rewrites of a few cached lines run about 7 to 8% slower than in 1.2 (simulator runs of random traffic), since puts no longer coalesce behind the single put register. The spare cells of 1.2 are now the flow's last stage ("Spare cells"), with the same plan: 155 groups of 11 spares and 2 ties. views/stpw_spares.tsv lists them.

The release is commit 1f2cde8. The closing run r55 built it from a clean checkout with build/ empty: ``make signoff SIGNOFF_ARGS=--record`` ran the flow and the spare stage, every project check of both layouts, the views and the whole sign-off of signoff/stpw.toml. Sign-off ended SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable, in 2 hours 31 minutes for the whole target. No release run (``--release``) was made for 2.0. runs/r55_closing_2_0.rst gives the report lines, and runs/r54_spare_stage.rst the trial layouts that changed the spare stage.

Slack in the closing run, against 1.2's (r53 release run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +6.2, +79.9, +120.4 ps (1.2: +10.0, +97.0, +139.6)
     - +8.5, +11.1, +1.5 ps (1.2: +9.6, +9.0, +3.1)
   * - shift
     - +3,453.6, +3,604.2, +3,666.5 ps (1.2: +3,367.6, +3,551.0, +3,651.2)
     - +8.5, +11.1, +1.5 ps (1.2: +9.6, +9.0, +3.1)

The worst setup path at SS runs in the store buffer's entry state, and the worst hold at FF is bank 3's write_data_q[183] into a data macro's wd_in[183], whose view is typical only. Synthesis gives 100,569 cells (97,617 for the patched 1.1 sources), and the layout 130,025 with the 2,015 spare and tie cells, 22.2% of them SLVT. Behind the clock tree the estimate misses setup by 1.3 ps on two port paths, and global routing overflows by 8,174 tracks; both stand in signoff/pending, and detailed routing ends with 0 violations. Clock skew and insertion are 38.1 and 320.2 ps at SS and 29.3 and 212.2 ps at FF. The static drop is 2.13% on VDD and 2.44% on VSS, and the power 320.1 mW at TT (1.2: 315.2 mW). The goals check measured 1 host request, 1 fill and 1 whole-line store per cycle, and the frozen check 2,015 cells added, 0 removed, resized and moved, and 465 nets rerouted, at its targets. The worst clock slew is 57.2 ps at TT, at a spare flop (spare_r00_c06_flop), against the limit of 60 ps.

The views of 2.0 are in views/: the LEF abstract, equal to that of 1.0 to 1.2, the Liberty models at SS, TT and FF, and the spare list. views/eco1 and views/eco2 keep those of 1.1 and 1.2. ``make spares-views`` writes the netlist, SPEF, constraints and GDS to build/spares/views, and ``make spares-compare-views`` found the models within 0.7 ps of flat timing at each of the 66 compared port figures. Sign-off's rebuilt check held views/ to the views that r55 built.

Not run for 2.0: DRC on the windows that sign-off leaves out, LVS with device extraction (as for 1.0 to 1.2), a release run with ``--release``, and a run on a machine twice as slow. The SRAM views are typical only, so every figure through a macro is an estimate. No simulation drives a spare.

Releases 1.1 and 1.2 were ECOs on the 1.0 layout. Their scripts, patches and sign-off configurations stay in eco/ and signoff/ outside the build, and ``make signoff-1.1`` and ``make signoff`` of 1.2 run at commit dddf45a.

Release 1.2
-----------

Release 1.2 adds spare cells to the signed-off 1.1 layout, as ECO 2 ("Spare cells"), so that a fix found once the base-layer masks exist can be made in the metal and via masks alone. The function, the ports, pins, pin order, outline, LEF abstract and supply grid are those of 1.1, and no cell or wire of 1.1 moved but the 140 clock leaves that gained a spare flop's branch. "stpw integration guide", section Release 1.2, says what the chip team does with the spares.

155 groups stand on an 18.9 um grid over the standard-cell area, the middle band, the bank channels and the gaps included. Each holds an SDFHx1 flop on its nearest clock leaf, an HB2xp67 delay cell, two INVx2, two NAND2x1, two NOR2x1, an AND2x2, an AO22x1 and a BUFx4f, all LVT, with their inputs held by a TIEHIx1 and a TIELOx1 at each gate's non-controlling value and their outputs open. The 1,705 spares are 1.4% of the 1.1 standard cells (1.6% with the 310 ties) and 1.0% of the cell area. views/eco2/stpw_spares.tsv lists them.

The release is commit 31f4b32. The closing run r53 built it from a clean checkout with build/ empty: ``make signoff SIGNOFF_ARGS=--record`` rebuilt 1.0, applied ECO 1 and ECO 2, ran every project check of the 1.0 and 1.2 layouts, built the 1.2 views and ran the whole sign-off of signoff/stpw_eco2.toml. The rebuilt 1.0 layout gave r48's figures and ECO 1 r51's (147 logic cells, 0 removed, resized or moved, 290 nets). Sign-off ended SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable, in 1 hour 37 minutes for the whole target. The release run ``signoff run signoff/stpw_eco2.toml -j 4 --release`` on the same build, after the record was committed (3e2948e), ended SIGNOFF PASS in 86 minutes 43 seconds, with 31 checks passed and the record check 20 of 20. runs/r53_closing_eco2.rst gives the report lines, and runs/r52_eco2.rst the trials that decided how the spares are routed.

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Planned
     - r53
   * - Cells added, removed, resized, moved (frozen check)
     - 2,015, 0, 0 and 0 at most
     - 2,015, 0, 0 and 0; the script also took out 1,806 fill cells and added 1,630, which the frozen check leaves out
   * - Nets rerouted
     - 465 at most (310 tie nets and 155 clock leaves)
     - 450 (310 tie nets and 140 clock leaves); every other wire of 1.1 was held
   * - Frozen ports, pins, pin order, outline, clock tree, placement, logic
     - no change but the spares
     - no change but the spares (155 clock-tree and 155 logic changes, all of spare_* cells)
   * - Largest distance from a 1.1 cell to a spare of each kind
     - 33 um or less
     - 24.1 (NAND2) to 25.9 um (AO22)

Slack in the release run, against 1.1's (r51 release run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +10.0, +97.0, +139.6 ps (1.1: +10.2, +97.3, +139.6)
     - +9.6, +9.0, +3.1 ps (1.1: +10.8, +9.5, +3.0)
   * - shift
     - +3,367.6, +3,551.0, +3,651.2 ps (as 1.1)
     - +9.6, +9.0, +3.1 ps (1.1: +10.8, +9.5, +3.0)

The worst paths are 1.1's but for hold at TT, which moved to a scan input path into u_rsp_merge.fill_first_q. The static drop is 2.12% on VDD and 2.43% on VSS, as in 1.1, and the power 315.2 mW at TT against 314.9 mW. Clock skew and insertion are those of 1.1.

The views of 1.2 are in views/eco2: the LEF abstract, equal to that of 1.0 and 1.1, the Liberty models at SS, TT and FF, and the spare list. ``make eco2-views`` writes the netlist, SPEF, constraints and GDS to build/eco2/views, and ``make eco2-compare-views`` found the models within 0.6 ps of flat timing at every compared port (on the r52 build). Sign-off's rebuilt check held views/eco2 to the views that r53 built.

Not run for 1.2: DRC on the other 640 windows, LVS with device extraction (as for 1.0 and 1.1), and the own sign-offs of 1.0 and 1.1 (``make signoff-1.0``, ``make signoff-1.1``) on the rebuilt layouts, whose figures r53's project checks showed equal to r48's and r51's. The SRAM views are typical only, so every figure through a macro is an estimate. No simulation drives a spare, since none is connected to the function.

Release 1.1
-----------

Release 1.1 is the first change to stpw after release 1.0, made as an engineering change order on the signed-off 1.0 layout ("ECO 1: event counters cleared by a ring write"). A ring write to RSP_DROPPED, PROTOCOL_ERR, FAULT_COUNT or PUT_ERR_COUNT clears that counter, and nothing else changes: ports, other registers, latency, throughput, resets and scan stay as in 1.0, and so do the outline, pins, abstract and clock tree. "stpw integration guide", section Release 1.1, says what the chip team needs to change.

The release is commit aaf4fc0. The closing run r51 built it from a clean checkout with build/ empty: ``make signoff SIGNOFF_ARGS=--record`` rebuilt 1.0, applied the ECO, ran every project check of both layouts, built the 1.1 views and ran the whole sign-off of signoff/stpw_eco1.toml. It ended SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable, in 1 hour 54 minutes. The release run ``signoff run signoff/stpw_eco1.toml -j 4 --release`` on the same build, after the record was committed, ended SIGNOFF PASS in 81 minutes 47 seconds, with 31 checks passed and the record check 20 of 20. The worst slack is +10.2 ps of setup at SS (func) and +3.0 ps of hold at FF. runs/r51_closing_eco1.rst gives the report lines and the slack of each mode and corner.

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Planned
     - r51
   * - Cells added, removed, resized, moved (frozen check)
     - 147, 0, 0 and 0 at most
     - 147, 0, 0 and 0; the script also took out 140 fill cells and added 87 of its own, which the frozen check leaves out
   * - Nets rerouted
     - 302 at most (288 planned, and 5% for neighbours)
     - 290
   * - Frozen ports, pins, pin order, outline, clock tree, placement
     - no change
     - no change

The release was signed off with looser bars of 294 cells added and 588 removed, meant for fill cells, which the frozen check does not count. The bars in signoff/stpw_eco1.toml were tightened to 147 and 0 after the release, as the table gives them, and the release's figures meet them unchanged.

A clean ``make signoff`` of c90ae5b (the release with its records) was made on another machine of the same kind, from a new clone with build/ empty. It passed every project check of the rebuilt 1.0 layout and of the ECO layout, and sign-off ended SIGNOFF PASS with 31 checks passed and record 20 of 20, exit 0, in 2 hours 19 minutes for the whole target. Its figures equal r51's: setup +10.157 ps, hold +3.025 ps, 314.9 mW, 97,617 cells in the patched synthesis and a die of 75,369 um2. The constraint audit took 7,226 s within patience 5, and DRC 5,103 s against 3,856 s in r51, so that machine ran about 1.3 times slower. A machine twice as slow is still untried.

Its rtl check, like r51's, noted that 7 of 92,832 compare points rest on 20,000 random cycles: the next states of u_get_tracker.spare_q and u_store_buffer.open_count_q[5:0]. Sign-off's equiv check proved those registers equal to the synthesis of the patched RTL one by one, and eco1-equiv proved every output and macro input equal to the patched RTL's, with registers not paired. No run proved those seven next states equal to the RTL's one by one (runs/r51_closing_eco1.rst).

The views of 1.1 are in views/eco1 (LEF abstract, equal to 1.0's, and Liberty models at SS, TT and FF), and ``make eco1-views`` writes the netlist, SPEF, constraints and GDS to build/eco1/views. Sign-off's rebuilt check held views/eco1 to the views that r51 built. The models time each gate input on a shared net on its own, as sign-off does, and are within 0.6 ps of flat timing at every compared port. The 1.0 views stay in views/ as they were.

Not run for 1.1: DRC on the other 640 windows, LVS with device extraction (as for 1.0), and 1.0's own sign-off (``make signoff-1.0``) on the rebuilt 1.0 layout, whose figures r51's project checks and r49's slack and electrical checks showed equal to r48's. The SRAM views are typical only, so every figure through a macro is an estimate.

Release 1.0
-----------

Release 1.0 is the first hand-off of stpw to chip integration. It contains the RTL, the constraints, the flow that builds the routed block from them, the sign-off configuration and the hand-off views. The views are built from the final routed database of the closing sign-off run, and "stpw integration guide" says how to use them.

Sign-off of 1.0
~~~~~~~~~~~~~~~

The release is commit 5374cea. The closing run r48 built it from a clean checkout with build/ empty, at 8 threads, and ran every project check, the views and the whole sign-off on that build with ``make signoff SIGNOFF_ARGS=--record``. It ended SIGNOFF PASS, with 29 checks passed and frozen, antenna, levels, faults and record not applicable, in 112 minutes 48 seconds for the whole target. The release run then ran ``signoff run signoff/stpw.toml -j 4 --release`` on the same build, after the record of r48 had been committed. It ended SIGNOFF PASS in 100 minutes 45 seconds, with 30 checks passed, the record check 20 of 20 against the figures of r48, and frozen, antenna, levels and faults not applicable. The record of run r48 gives the report lines of both.

The layout is that of r47c exactly: the same flow figures, clock report and sign-off timing. Sign-off's rebuilt check held the committed LEF and Liberty, which were refreshed from r47c, to the views that r48 rebuilt.

Views of 1.0
~~~~~~~~~~~~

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

What was run for 1.0 and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every check of the sign-off command ran. Its DRC deck covered 160 of the die's 800 windows, and its LVS traced the GDS's metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck for this flow.
- The SRAM and register file macros have typical views only. Every figure through a macro, timing at SS and FF, power and the drop that their power causes, is an estimate.
- The models agree with flat timing within 0.6 ps at every port but the two ready inputs, where they are up to 5.4 ps pessimistic, and no model is more than 0.23 ps optimistic at any port ("stpw integration guide", section Views).
- Global routing overflows its 25% reserve by 4,223 tracks at the pin edges of the inner data columns, after three attempts (r44). signoff/pending lists it, no sign-off check reads it, and detailed routing is clean.
