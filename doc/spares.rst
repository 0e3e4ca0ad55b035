Spare cells
===========

The final routed layout of stpw carries spare cells in the base layers, so that a fix found once the base-layer masks exist can be made by a change of the metal and via masks alone. The last stage of the flow, ``make spares``, adds them to the flow's final layout. The function, every timing path and the place of every cell and wire of that layout stay as they are, but for the clock leaves that gain a spare flop. A metal-only change on the spares is an ECO of its own.

The spares were first added to the 1.1 layout as ECO 2, which made release 1.2. Since release 2.0 they are a stage of the flow with the same plan, and the sign-off configuration of the block holds the layout with its spares to the flow's final layout in a [frozen] table.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - flow/spares.py
     - The grid of spare groups over the standard-cell area of the flow's final layout with the plan's distance figures, and the check of the placed spares
   * - flow/spares.tcl
     - The spare and tie cells on the final routed database, their placement, routing and checks, and the spare list
   * - flow/spares.mk
     - The make targets of the stage: the plan, the layout with its spares, its checks, views and picture, and ``make signoff``
   * - signoff/stpw.toml
     - The sign-off configuration of the block, with the [frozen] table and the targets of the stage

Spare group
-----------

Each group holds eleven spare cells and two tie cells, all LVT, the flow's base threshold voltage and the lower-leakage one of the two that the layout uses:

.. list-table::
   :header-rows: 1
   :widths: 18 7 15 12 48

   * - Cell
     - Count
     - Inputs held at
     - Delay at SS
     - Use in a metal-only fix
   * - SDFHx1
     - 1
     - D, SE and SI at 0, clock on the tree
     - 75 ps
     - One more register stage. The output is QN, so a stage of true polarity also takes an INVx2
   * - HB2xp67
     - 1
     - 0
     - 58 ps
     - Hold delay on the D side of a new stage (30 ps at FF)
   * - INVx2
     - 2
     - 0
     - 17 ps
     - A polarity change, the complement of a select, or the true output of the spare flop
   * - NAND2x1
     - 2
     - 1
     - 30 ps
     - A qualifier, or an OR of two low-active terms
   * - NOR2x1
     - 2
     - 0
     - 26 ps
     - A qualifier of low-active terms, or an OR with an inverter
   * - AND2x2
     - 1
     - 1
     - 33 ps
     - A qualifier added to a valid or an enable, as ECO 1 added to each counter bit
   * - AO22x1
     - 1
     - 0
     - 44 ps
     - A two-way select, with one INVx2 of the group for the complement of the select
   * - BUFx4f
     - 1
     - 0
     - 26 ps
     - A repeater on a longer wire, or a buffer for a new load
   * - TIEHIx1, TIELOx1
     - 1 each
     -
     -
     - Hold the inputs of the group

The delays are the worst edge at SS with a 25 ps input slew and a 3 fF load, without wire (for the flop, clock to QN). Each input is held at the value that does not control its cell (1 for the NAND2 and AND2, 0 for the rest), so that a fix that needs only one input of a gate rewires that input alone. The outputs are left open.

The mix follows the fixes that a control-path change needs most often: gates that qualify, invert or select one control bit, one register, and a delay cell for that register's hold. A datapath change of more than a few bits is beyond the spares, since a group holds one AND2, one select and one flop (ECO 1's 128 gates on counter bits would need the AND2 of 128 groups).

Using a spare
-------------

A spare in series with a path costs its delay above plus the wire to it and back, about 1 ps for each 5 um of M2 to M4 at SS, and the extra load on the driver. An AND2 with a 10 um detour costs about 31 ps at SS. A fix on a path with less slack than that is made on an input that has slack, or as a change of the base layers. The spare list gives, for each group, the worst setup slack of the registers within 20 um of its grid point on the flow's extraction, so that the nearest group with room can be chosen.

A new register stage on a spare flop must be timed for hold at FF. Its leaf can arrive 35 ps or more after the leaf of the register that feeds it, and the group's HB2xp67 gives about 30 ps at FF for that case. A flop that is used is off the scan chains until a fix also joins it to a chain by metal (SI from a chain flop's QN, its QN to the next SI, SE to the local scan_en net). Until then its stuck-at faults, and those of the logic that only it observes, are not tested by the scan patterns.

Spare flops
-----------

A register whose clock pin is held at a constant is an unclocked register, and the timing check of sign-off fails it, so each spare flop is clocked. Its CLK pin is joined to a leaf net of the core_clk tree (the net from a clock buffer to register clock pins): the nearest ungated leaf within 15 um of the grid point, or else the nearest leaf behind a clock gate, and a leaf takes one spare flop at most. A flop on a gated leaf is clocked only while its gate is open, and the spare list names the gate. A leaf is taken only where every register on it has at least 20 ps of setup slack and 10 ps of hold slack on the flow's extraction, at its D, SI and SE pins and at its output, so that the small added delay of that leaf reaches no thin path it captures or launches. D, SE and SI are held at 0 and the output is open, so the flop times only its own D pin and clock. The leaf nets are the final branches to sinks, which the clock-trunk rule lets route below M5.

The spare flop is SDFHx1, the scan flop that the layout uses, so that a fix can join it to a chain. It is off the chains as placed. Scan enable, scan input and the chain order of every other flop stay as they are.

Grid
----

The groups stand on a regular grid with a pitch of 18.9 um in x and y (350 sites and 70 rows) over the core. A grid point that falls under a macro, or within 3 um of a macro's edge (its 2 um halo and one more micron), moves to the nearest point of a standard-cell row outside that clearance, within half a pitch; a point with none is dropped. The middle band, the bank channels, the gaps beside the store register files and the window table, and the rows at the die's edges all hold groups.

On the 2.3 layout flow/spares.py gives 155 groups, 52 of them moved off a macro by up to 5.7 um. The largest distance from the centre of any standard cell to the nearest grid point is 24.6 um (Manhattan), and the mean is 9.0 um (2.2: 24.3 and 9.0 um, r61 and r59).

Placement and routing
---------------------

Each cell of a group is placed in the nearest run of free sites to its grid point, flop first. A run of free sites is a run of fill cells. Only the fill under a new cell is taken out, the rest of the run is filled again, and a spare never abuts a cell with six or more signal pins, whose padding site stays free.

The tie nets and the flops' branches are routed with every wire of the flow's layout held in place: for the route, each net of it but the clock leaves that gain a flop is made a special net, which the router treats as fixed. So no wire of the flow's layout moves, and the router must find room among them. Where a spare's pin has no way in, or a route leaves a violation at a spare, the attempt is taken back and that cell is placed elsewhere, while the others keep their sites. The spare flop has M2 shapes of its own, across four M2 tracks, so it takes only sites where no wire or via of the flow's layout crosses those tracks. The tie nets are held to M2 to M4, away from the reserved M7 tracks.

M2-free sites are fewer than free sites, so a flop lands up to 30 um from its grid point and the other cells within 8 um. The largest distance from any standard cell to the nearest spare of each kind is planned at 33 um or less (the grid figure and the spread of a group). The script fails on a spare beyond these distances, on any moved wire of the flow's layout, and on a count that differs from the plan.

Names
-----

Every spare and tie cell is named spare_rRR_cCC_KIND, where RR and CC are the grid row and column of its group and KIND is flop, hold, inv0, inv1, nand0, nand1, nor0, nor1, and, mux, buf, tiehi or tielo. The tie nets are spare_rRR_cCC_one and spare_rRR_cCC_zero. A later ECO finds a spare by query, for example every cell named spare_*_nand*, and picks the nearest to its fix. views/stpw_spares.tsv lists each spare with its kind, cell, place, input nets, the clock leaf and gate of a flop, and the setup slack near its group.

Share
-----

155 groups hold 1,705 spare cells and 310 tie cells. The spares are 1.2% of the 138,273 standard cells of the flow's 2.3 layout, and 1.5% with the ties. They take 205 um2 of cell area, 1.0% of the 21,553 um2 of that layout (r61). About 1 to 2% of the logic cells is usual for a block of this size. The spares take fill sites, so the utilization of the core rises by about a quarter of a point. Their leakage at SS is about 20 uW, and the spare flops' clock pins and branches add about 0.3 mW at the workload (estimates of the 1.2 review), each below 0.1% of the block's power.

Targets
-------

Targets of the frozen check:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure of the frozen check
     - Target
     - From the plan
   * - cells_added
     - 2,015 at most
     - 155 groups of eleven spares and two ties. The frozen check counts no fill cell
   * - cells_removed
     - 0
     - no cell of the flow's layout is removed; the fill under the spares is not counted
   * - cells_resized
     - 0
     - no cell of the flow's layout is resized
   * - cells_moved
     - 0
     - no cell of the flow's layout is moved
   * - nets_rerouted
     - 465 at most
     - the 310 new tie nets and at most 155 clock leaf nets that gain a spare flop. The wires of every other net are held, so no allowance is kept for neighbours

On the 2.0 layout the closing run r55 measured 2,015 cells added, 0 removed, resized and moved, and 465 nets rerouted (310 tie nets and 155 clock leaves, one flop to a leaf), and every standard cell within 23.9 to 26.1 um of a spare of each kind. On the 2.1 layout (runs r57 and r58) sign-off's frozen check passed at the same targets, and spares-check-spares found every standard cell within 25.0 to 27.9 um of a spare of each kind. On the 2.2 layout (run r60) the frozen check passed again with 2,015 cells added, 0 removed, resized and moved, and 465 nets rerouted, and spares-check-spares found every standard cell within 24.4 to 30.7 um of a spare of each kind, the flop's 30.7 um being the largest.

The first draft of the plan had ten spares in a group (a DFFHQNx1 flop and no delay cell), 1,860 cells and 489 rerouted nets with a 5% allowance for neighbours that the router moves. The review (rows P2 to P5 of "Design review") and the first trials on the 1.1 layout changed the flop, added the delay cell and the preference for ungated leaves, and replaced the allowance by held wires. The trials on the first 2.0 layouts (run r54) added the SI and SE pins to the leaf rule, gave a leaf one flop at most and let a flop stand 25 um from its grid point.

Frozen set
----------

signoff/stpw.toml compares the layout with its spares with the flow's final layout (its DEF) and keeps ports, pins, pin_order, outline, clock_tree, placement and logic. Its except names spare_*, the spare and tie cells, because they are new cells that no other cell or net reads, and the spare flops are new sinks of the clock tree. Sign-off's equiv check compares the netlist with its synthesis, and its rtl check with the RTL. make spares-equiv runs the equivalence checker of make equiv on the routed netlist with its spares against the RTL.
