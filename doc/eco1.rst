ECO 1: event counters cleared by a ring write
=============================================

ECO 1 is the first functional change after release 1.0, and it makes release 1.1. It is made as an engineering change order on the signed-off 1.0 layout: the 1.0 RTL, testbench and flow scripts stay as they are, so that the build still makes the 1.0 database, and the change is a script of gate-level edits on that database (requirements, "Verification and sign-off").

The change
----------

Firmware must be able to clear the event counters without a core reset, which discards all traffic. RSP_DROPPED (0x90), PROTOCOL_ERR (0x91), FAULT_COUNT (0x92) and PUT_ERR_COUNT (0x93) become "read, write clears". Nothing else changes: ports, other registers, latency, throughput, resets and scan stay as in 1.0. Section Registers of "stpw interface" gives the behaviour that firmware sees:

- A ring write to one of the four counters sets that counter to 0 in the cycle in which the core takes the write. The written data is ignored.
- An event in that same cycle is not counted: the counter reads 0 after the clear and counts the events of the following cycles.
- A read returns the value that the counter held when the core took the read. The ring station takes no other frame while a read waits for its answer, so a clear that the ring master sends after a read frame is taken only after that read is answered, and the answer is the value from before the clear.
- The ring handshake of such a write is that of any other register write.

Parts of the change
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - eco/rtl.patch
     - The RTL change in the window table: a decoded clear for each counter, taken with the register write
   * - eco/bench.patch
     - The testbench and reference model change, with the directed counter cases, which run at the end of run test=ring (and alone as +test=counter_clear)
   * - eco/eco1.tcl
     - The gate-level edits on the final routed 1.0 database, their placement, routing and checks
   * - eco/eco1.mk
     - The make targets of the ECO: the patched copy of the sources, its synthesis, the ECO layout, its checks and views
   * - signoff/stpw_eco1.toml
     - The sign-off configuration of 1.1, with the [frozen] table

make applies both patches to a copy of the sources under build/eco1/src and never edits rtl/, tb/, model/ or the flow scripts of 1.0.

RTL change
----------

The window table takes a register write in state CFG_IDLE when cfg_valid is 1, cfg_write is 1 and cfg_addr[7] is 1 (a register other than a descriptor). The patch decodes that condition with each counter's address into counter_clear[3:0], and each counter's next value becomes 0 when its clear is 1, in place of its count plus the event. The reset, the increment and the read multiplexer are unchanged.

Gate-level edit plan
--------------------

In the 1.0 layout each counter bit is a scan flop u_window_table.NAME_q[i] (SDFHx1, output QN only, clocked by core_clk with no clock gate), whose D pin is driven by the last gate of the count and reset logic. The edit puts an AND gate between that gate and the D pin, whose other input is the counter's clear, active low. Every object is found by query: the 128 counter flops by their register names, the D net of each by its pin, and the decode's inputs by the QN pins of the registers u_window_table.cfg_state_q[2:0], u_ring_station.cfg_valid_q, u_ring_station.cfg_write_q and u_ring_station.cfg_addr_q[7:0], which the flow kept by name. No net or gate name of synthesis is used.

The state encoding of 1.0 gives CFG_IDLE the value 0, and the flops hold the RTL values (QN is the complement), so the decode reads:

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Cell
     - Inputs (QN pins of the named registers)
     - Output
   * - OR4x1
     - cfg_valid_q, cfg_write_q, cfg_addr_q[7], cfg_addr_q[4]
     - 0 only while a write is offered with address bits 7 and 4 at 1
   * - AND4x1
     - cfg_state_q[0], cfg_state_q[1], cfg_state_q[2], cfg_addr_q[6]
     - 1 in CFG_IDLE with address bit 6 at 0
   * - AND3x1
     - cfg_addr_q[5], cfg_addr_q[3], cfg_addr_q[2]
     - 1 with address bits 5, 3 and 2 at 0
   * - NAND2x1
     - the AND4 and the AND3
     - 0 in CFG_IDLE with address bits 6, 5, 3 and 2 at 0
   * - NOR2x1
     - the OR4 and the NAND2
     - counter_write at one of the four counters
   * - INVx1, two
     - cfg_addr_q[1], cfg_addr_q[0]
     - the two low address bits, true
   * - NAND3x1, four
     - the NOR2 and the true or complement of the two low address bits
     - the clear of counter 0x90 to 0x93, active low
   * - BUFx4f, two for each counter
     - the counter's clear
     - one buffer for each of the two groups of its flops, split at the largest gap in x
   * - AND2x2, 128
     - the old D net of a counter flop, and its group's buffered clear
     - the new D net of that flop

That is 11 decode cells, 8 buffers and 128 gates: 147 new logic cells, and no cell of 1.0 removed, resized or moved. The decode and the buffers are LVT. The 128 gates are SLVT, because the counters' increment paths had only a few picoseconds of slack in 1.0 and the first trial of the script with LVT gates left the worst of them at -0.4 ps on the flow's extraction (+4.2 ps with SLVT); the SLVT share stays at 17.7% of the cells. Each new cell goes into free sites beside its loads: a new AND2 beside its flop, a buffer at the centre of its group, a decode cell between its inputs and loads. The layout's free sites are all filled with filler and decap cells, so the script takes out only the fill cells that lie under a new cell and fills what is left of their sites with filler cells of its own. The nets whose pins change are the 147 new nets, the 128 old D nets, which lose the flop and gain the AND2, and the 13 QN nets of the decode's registers, which gain a load: 288 nets. The wires of the nets that lose a pin are destroyed, and incremental global and detailed routing lays them anew and adds the branches to the nets that only gain pins. The router can also move wires of neighbouring nets to clear its own violations. Where it moves any wire of 1.0, the script takes the attempt back, prices the rows that the moved wire crosses for the new cells, and places and routes again, up to four attempts. It fails if a clock net is among the moved ones. Only the new cells may then be sized or buffered, for timing and for the slew, capacitance and fanout limits. Fill, DEF and GDS follow as in 1.0.

Scan is untouched: the AND2 drives the functional D pin, and scan enable, scan input and the chain order of every flop stay as they are. The clock tree is untouched: no flop, clock gate or clock buffer is added or moved, and the script fails if the router moves a wire of a clock net.

Targets, from this plan, before the first ECO run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure of the frozen check
     - Target
     - From the plan
   * - cells_added
     - 147 at most
     - 147 logic cells. The frozen check counts no fill cell, so the fill that the script adds is not in this figure
   * - cells_removed
     - 0
     - no cell of 1.0 is removed. The fill cells that the script takes out are not counted either
   * - cells_resized
     - 0
     - no cell of 1.0 is resized
   * - cells_moved
     - 0
     - no cell of 1.0 is moved
   * - nets_rerouted
     - 302 at most
     - the 288 nets whose pins change, and up to 5% more for wires of neighbouring nets that the router moves

The first draft of this table gave nets_rerouted 288 at most. The review (row K2 of "Design review") showed that the router moves a few neighbouring wires, which the first trials of the script also did (289 to 298 nets), so the allowance was added before the run that the release rests on.

The release itself was signed off with looser bars on the first two rows, 294 cells added and 588 removed, which were meant to cover the fill cells under and beside the new cells. The frozen check counts no fill cell, so those bars would have passed an ECO that removed cells of 1.0 or added logic beyond the plan. They were set to 147 and 0 after the release. The release's figures (147 added and 0 removed, run r51) meet them unchanged.

Frozen set
----------

signoff/stpw_eco1.toml compares the ECO layout with the final routed 1.0 layout (its DEF) and keeps ports, pins, pin_order, outline, clock_tree and placement. Fill cells are not judged by the frozen check, so the set needs no exception for the fill cells that the script takes out and adds. The netlist and logic items are not kept, since the change is functional; make equiv proves the ECO netlist equivalent to the patched RTL, and sign-off's equiv and rtl checks compare it with the synthesis of the patched RTL and with the patched RTL.

Verification
------------

- The patched bench runs the whole 1.0 regression, and its run test=ring ends with directed cases for each counter's clear, a clear with an event in the same cycle, back-to-back clears, a clear during the post-reset drain and the tag sweep, and a read after a clear.
- Mutants are drawn on the patched RTL and run with the patched bench, at the bars of 1.0.
- make equiv on the ECO's routed netlist against the patched RTL.
- The gate-level scan shift and reset checks on the ECO's routed netlist.
- The whole sign-off of signoff/stpw_eco1.toml.

Runs and results are in the run records, not here.
