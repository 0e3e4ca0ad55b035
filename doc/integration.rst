stpw integration guide
======================

stpw is delivered as a hard block for the chip floorplan beside the PCIe Gen5 x16 controller. This guide gives what you need to place it, connect it, time it and test it at the chip level. The views come from the final routed database of the sign-off run named in the release note, and ``make spares-views`` rebuilds them.

Release 2.3
-----------

Release 2.3 is a new layout from the RTL, with the mend that "stpw release notes", section Release 2.3, gives. It is commit c8844fc, signed off by the closing run r62. For the chip, it changes this:

- The outline, pins, pin order, LEF abstract and supply grid are those of 1.0 to 2.2, and views/stpw.lef is unchanged. A top built on the 2.2 abstract needs no change of floorplan or routing.
- The function at the ports changes only as the release note says: in an update-mode window, a put whose stores hit a cached line now leaves soon after its entry closes while loads hit the line's bank every cycle, and such a load may wait a cycle for the put's read of the bank. Firmware and the host driver need no change.
- Use the timing models in views/ (stpw_ss.lib, stpw_tt.lib, stpw_ff.lib) of 2.3. ``make spares-compare-views`` found them within 0.7 ps of flat timing of the layout at each of the 66 compared port figures (r61). The worst hold inside the block is +9.5 ps at FF at sign-off (r62), into a data macro's write data, against +10.3 ps in 2.2.
- The spare cells keep the plan of 1.2 ("Spare cells") on the new layout, and views/stpw_spares.tsv lists them.

Release 2.2
-----------

Release 2.2 is a new layout from the RTL, with the mend that "stpw release notes", section Release 2.2, gives. It is commit 40058e8, signed off by the closing run r60. For the chip, it changes this:

- The outline, pins, pin order, LEF abstract and supply grid are those of 1.0 to 2.1, and views/stpw.lef is unchanged. A top built on the 2.1 abstract needs no change of floorplan or routing.
- The function at the ports changes only as the release note says: stores to lines whose gets are still outstanding are taken at one per cycle in an update-mode window too. Firmware and the host driver need no change.
- Use the timing models in views/ (stpw_ss.lib, stpw_tt.lib, stpw_ff.lib) of 2.2. ``make spares-compare-views`` found them within 0.6 ps of flat timing of the layout at each of the 66 compared port figures (r59). The worst hold inside the block is +10.3 ps at FF at sign-off (r60), against +1.3 ps at the host inputs in 2.1.
- The spare cells keep the plan of 1.2 ("Spare cells") on the new layout, and views/stpw_spares.tsv lists them.

Release 2.1
-----------

Release 2.1 is a new layout from the RTL, with the mends that "stpw release notes", section Release 2.1, lists. It is the layout of commit 9c95737, signed off by the closing run r58 on commit f9b5b86. For the chip, it changes this:

- The outline, pins, pin order, LEF abstract and supply grid are those of 1.0 to 2.0, and views/stpw.lef is unchanged. A top built on the 2.0 abstract needs no change of floorplan or routing.
- The function at the ports changes only as the release note says: stores to an update-mode window are taken at one per cycle, and a load outside the region completes at once during a descriptor fence. Firmware and the host driver need no change.
- Use the timing models in views/ (stpw_ss.lib, stpw_tt.lib, stpw_ff.lib) of 2.1. ``make spares-compare-views`` found them within 0.4 ps of flat timing of the layout at each of the 66 compared port figures (r57, layout d). Hold at the host inputs is thin inside the block (+1.3 ps at FF at sign-off), so leave the host request inputs the hold margin that the top's flat timing needs.
- The spare cells keep the plan of 1.2 ("Spare cells") on the new layout, and views/stpw_spares.tsv lists them.

Release 2.0
-----------

Release 2.0 is a new layout from the RTL, with the mends that "stpw release notes", section Release 2.0, lists. It is commit 1f2cde8, signed off by the closing run r55. For the chip, it changes this:

- The outline, pins, pin order, LEF abstract and supply grid are those of 1.0 to 1.2, and views/stpw.lef is unchanged. A top built on the 1.2 abstract needs no change of floorplan or routing.
- The function at the ports changes only as the release note says: faulting loads complete at once, every load completes within a bound while the host streams hits, and whole-line stores are taken at one per cycle in an invalidate-mode window. Firmware and the host driver need no change. A hit may wait a cycle behind a starved bank write or completion.
- Use the timing models in views/ (stpw_ss.lib, stpw_tt.lib, stpw_ff.lib) and the netlist, parasitics, constraints and GDS that ``make spares-views`` writes to build/spares/views. They agree with flat timing of the layout within 0.7 ps at each of the 66 compared port figures (``make spares-compare-views`` on a build of 1f2cde8, whose layout the closing run rebuilt), and the 0.3 ps margin at the top applies as before.
- The block carries the spare cells of 1.2 with the same plan ("Spare cells"), on the new layout. views/stpw_spares.tsv lists them, and the steps below apply with flow/spares.tcl as the model of a route with every other wire held. views/eco1 and views/eco2 keep the views of 1.1 and 1.2.

Release 1.2
-----------

Release 1.2 is ECO 2 on the 1.1 layout ("Spare cells"). It adds 155 groups of spare cells in the base layers, so that a fix found after the base masks are made can be a change of the metal and via masks alone. The function is that of 1.1. It is commit 31f4b32, signed off by the closing run r53 and its release run ("stpw release notes", section Release 1.2). For the chip, it changes this:

- The outline, pins, pin order, LEF abstract and supply grid are those of 1.0 and 1.1, and views/eco2/stpw.lef equals views/stpw.lef. No cell of 1.1 moved and no wire of 1.1 moved but the 140 clock leaves that gained a spare flop's branch.
- Use the timing models in views/eco2 and the netlist, parasitics, constraints and GDS that ``make eco2-views`` writes to build/eco2/views. They agree with flat timing of the 1.2 layout within 0.6 ps at every compared port (``make eco2-compare-views`` on the r52 build), as the 1.1 models do with 1.1, and the same 0.3 ps margin at the top applies. The block's worst slack moved from 1.1's by 1.2 ps at most (run r52).
- views/eco2/stpw_spares.tsv lists every spare: its name, kind, cell, place and orientation, the tie nets on its inputs, the clock leaf and gate of a flop, and the worst setup slack of the 1.1 registers near its group. The chip team's metal-only ECOs start from it.

A metal-only fix on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Pick the nearest spare of the kind that the fix needs, with the slack column to find a group whose neighbourhood has room. "Spare cells", section Using a spare, gives each kind's delay at SS and the price of a detour.
2. Disconnect the inputs that the fix uses from the tie net, connect them and the output to the fix's nets, and leave the other inputs on their ties. Leave a gate input that the fix does not need where it is, since it is held at its non-controlling value.
3. For a new register stage, use the group's SDFHx1 on its clock leaf (or rewire CLK to another leaf of the clock the stage needs, on the layers of a final branch), and time hold at FF, with the group's HB2xp67 on D where hold is short. Join the flop to a scan chain by metal or state that it is off the chains.
4. Route only the changed nets, with every other wire held, as flow/spares.tcl does, and run the block's sign-off with a [frozen] table whose keep holds base_layers, so that no cell and no fill moves.

Release 1.1
-----------

Release 1.1 is ECO 1 on the 1.0 layout ("ECO 1: event counters cleared by a ring write"). For the chip, it changes this:

- RSP_DROPPED, PROTOCOL_ERR, FAULT_COUNT and PUT_ERR_COUNT (0x90 to 0x93) are read, write clears ("stpw interface", section Registers). To read a counter and clear it, firmware sends the clear only once the read's answer has come back.
- The outline, pins, pin order, LEF abstract, supply grid and clock tree are those of 1.0, and views/eco1/stpw.lef equals views/stpw.lef. A top built on the 1.0 abstract needs no change of floorplan or routing.
- Use the timing models in views/eco1 and the netlist, parasitics, constraints and GDS that ``make eco1-views`` writes to build/eco1/views. The models are written with each gate input on a shared net timed on its own, as sign-off times it, and agree with flat timing within 0.6 ps at every compared port. Allow 0.3 ps at the top on every port for the two timers' own difference in delay calculation.
- The block's worst setup at SS is now a counter's increment through the new gate (+10.2 ps), and the port paths, clock insertion and skew, static drop (2.12% on VDD, 2.43% on VSS) and power (314.9 mW at TT) are those of 1.0 (r51 release run).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - LEF abstract
     - views/stpw.lef (committed)
     - Placement and routing of the top
   * - Liberty timing models
     - views/stpw_ss.lib, views/stpw_tt.lib, views/stpw_ff.lib (committed)
     - Timing of the top at SS, TT and FF
   * - Routed netlist
     - build/flow/views/stpw.v
     - Flat timing and gate-level simulation of the top; fill, tap and decap cells are left out
   * - Parasitics
     - build/flow/views/stpw.spef
     - Flat timing; one SPEF serves SS, TT and FF, since the kit has one set of extraction rules
   * - Constraints
     - build/flow/views/stpw_func.sdc, build/flow/views/stpw_shift.sdc
     - The block's own constraints per mode, with every value as a number and each exception with its reason
   * - GDS
     - build/flow/views/stpw.gds
     - Stream-out of the chip

Each Liberty model was written in a session of its own with one corner loaded, from constraints without a driving cell on the inputs, and carries the insertion delay of the routed clock tree. The models' setup and hold checks include the block's 5% on-chip variation, and their clock-to-output arcs do not, so apply the same derate to the block instance at the top and no more. The models leave out the exceptions that are written with -to or -through, which makes them tighter than the block on the scan inputs into the ring domain and on the ring chain's scan output. The SRAM and register file macros have typical views only, so every figure through a macro is an estimate at every corner. ``make compare-views`` compares the models with the flat timing of the block at each corner, and the closing run's record gives the result. The models agree with flat timing within 0.6 ps at every port but the two ready inputs, where they read less slack than flat timing: up to 4.4 ps of setup (host_cpl_ready, SS) and 5.2 ps of hold (net_cmd_ready, SS) at each port's worst edge, and 5.4 ps edge by edge. The timer that writes the models times the inputs of a gate that share one net as switching together, and the egress multiplexers behind both ready inputs have such gates, while OpenSTA and sign-off time each input on its own. This errs on the safe side and needs no margin. Edge by edge, no model reads more than 0.23 ps more slack than flat timing at a compared port (net_rsp_data's earliest rise at SS), the two timers' own difference in delay calculation: allow 0.3 ps at the top on every port.

Size and outline
----------------

The block is 241.244 um wide and 312.417 um tall (75,369 um2), with its origin at the lower left corner, and is placed in orientation R0, so that each side faces the unit named below. The core sits 2 um inside the die. The outline is fixed, so later releases keep it.

.. image:: layout_floorplan.png
   :width: 700

Pins
----

Signal pins sit on the die edge, each side facing the unit that it connects to.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layers
     - Span along the edge
     - Pitch
     - Abutting unit
   * - West
     - host_* (1,175)
     - M4 and M6, alternating
     - y 98.75 to 213.61 um
     - 0.098 um, 0.196 um on each layer
     - PCIe controller (host interface)
   * - East
     - net_* (1,190)
     - M4 and M6, alternating
     - y 98.75 to 213.65 um
     - 0.097 um, 0.194 um on each layer
     - Network fabric (command and response)
   * - North
     - ring_* and ring_clk, ring_rst_n, with scan_en among them (37)
     - M5
     - x 97.21 to 144.06 um
     - 1.301 um
     - Register ring, previous and next station; scan_en from the test controller
   * - South
     - core_clk, core_rst_n, test_mode, scan_in[63:0], scan_out[63:0] (131)
     - M5
     - x 96.73 to 144.54 um
     - 0.368 um
     - Clock and reset distribution, test controller

core_clk enters at x 120.64 um, the middle of the south edge, and scan_en at x 121.93 um on the north edge, beside the ring station, whose flops have the shortest scan enable budget. The data buses are interleaved bit by bit with the bus of the other direction, so that both span the whole middle band of their edge.

Routing across the block
------------------------

The block uses M1 to M7 for its signals. Every third M7 track from the block origin carries no wire or via of the block, and the LEF leaves these 1,257 tracks open while it blocks the rest of M1 to M7. The top may route its own vertical wires on those tracks across the block. M8 and M9 hold only the block's supply mesh.

Power
-----

The supply pins are VDD and VSS on M9, horizontal straps 1.6 um wide at a 10.8 um pitch with M8 straps of the same width below them. The top connects its grid to the M9 straps. The static drop that sign-off measured at the workload (r48) is 2.12% on VDD and 2.43% on VSS, against the 3% that each rail may lose in all. It assumes that every M9 strap is fed along its length, which is sign-off's default when no bumps are given, and rests on the estimated power of the macros. The top's own drop from its bumps to these straps adds to the block's share, so the top may lose at most 0.88% on VDD and 0.57% on VSS down to the block's straps. Feed the straps at short intervals.

Power at the sustained workload is 314.9 mW at TT (r48 sign-off), with the macros at their estimated power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root
     - Use
   * - core_clk
     - 709 ps (1.41 GHz)
     - core_clk pin, south edge middle
     - Everything but the ring side of the register ring station
   * - ring_clk
     - 4,000 ps (250 MHz)
     - ring_clk pin, north edge
     - The ring side of the station; asynchronous to core_clk

The core clock tree is built inside the block. Balance the top's clock at the core_clk pin against the mean register arrival inside the block, which the Liberty models carry as insertion delay: on the routed wires of the final database, register insertion is 317.0 ps at the latest register at SS (mean 297.6 ps) with 33.0 ps of skew, and 215.5 ps at FF (mean 196.4 ps) with 31.0 ps of skew (r48 clock report). The port budgets of the block's constraints (285 ps of the period on the host side, 355 ps on the network side, 1,800 ps of the ring period) count from that mean arrival, so the top must deliver its port data relative to the same reference.

The register ring is a daisy chain on ring_clk: ring_in_data[15:0] and ring_in_frame come from the previous station, and ring_out_data[15:0] and ring_out_frame go to the next, one ring_clk cycle later. Connect the chain in the order that the chip's ring address map gives the stations.

Resets
------

core_rst_n and ring_rst_n are active low and asynchronous at the port, and each is released by a synchronizer on its own clock. They are independent.

- core_rst_n alone resets the cache, the buffers and the trackers. The ready and valid outputs fall one core_clk cycle before the logic enters reset. After the port rises they come back no earlier than the third core_clk edge, and the first access can be made in the first cycle in which host_req_ready is high. For 4,096 core_clk cycles after the reset ends, net_cmd_valid stays 0 and every network response is dropped and counted, since it may answer a command from before the reset ("stpw interface", section on reset). Loads that miss wait for the drain to end.
- ring_rst_n alone resets the ring side of the station. Words keep passing from ring_in to ring_out during ring reset, since the pass-through registers have no reset.

Scan
----

The block has 64 scan chains, scan_in[i] to scan_out[i]: 63 on core_clk and one on ring_clk (chain 63), of 236 to 447 flops each. Every scan output has a buffer of its own beside its pin. The tester drives test_mode and scan_en high to shift and both clocks at 200 MHz, and test_mode bypasses the reset synchronizers so that the tester controls reset. In the functional mode hold test_mode and scan_en at 0. The chains are ordered along the leaves of the clock tree, so the order can change with each layout; build/flow/orfs/results/asap7/stpw/base/scan_chains.txt gives each chain's flops in order, and every chain inverts (the scan flops have only an inverting output), so a chain with an odd number of flops turns a pattern over.

What rests on estimates
-----------------------

- The SRAM and register file macros have typical views only. Their timing at SS and FF is the typical table with 10% derate, and their power is the estimate that the limits give, so every figure through a macro is an estimate.
- The DRC deck ran on 160 of the die's 800 windows.
- LVS traced the GDS's metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck for this flow.
