Design review
=============

The architecture in "stpw specification" was reviewed against the block's requirements alone before any design work began, and a second pass reviewed it again later. Each finding below comes with a concrete failing case. Rows R1 to R15 are from the first pass and rows V1 to V6 from the second. Rows C1 and C2 came from the timing closure of the layout, where a timing report is the failing case. Rows E1 to E7 came from a review of the egress queues (section Egress queues of "stpw specification") against the requirements and the specification, before their RTL was written. Its timing figures are the synthesis estimate of the layout for a draft of the change. Rows K1 to K7 came from a review of ECO 1 ("ECO 1: event counters cleared by a ring write") against the requirements, the specification and the 1.0 layout, before the ECO layout that the release rests on was built. Rows P1 to P5 came from a review of ECO 2 ("ECO 2: spare cells") against the requirements, the specification and the 1.1 layout, its placement, congestion and worst paths, before the layout that release 1.2 rests on was built. Its slack figures are estimates from the 1.1 extraction with the added cell and wire delay. Rule numbers refer to section Ordering rules of "stpw specification".

The last column names the testbench run (by its plusargs), the flow run or the protocol model that checks the fix. The results of those runs are kept with the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The fill for line L is merged while L has no store entry and then waits in the fill queue. A store to L in the next cycle misses the tags and opens an entry, and L is installed without the store's bytes, so a load after that entry is freed returns stale data. A load to L in the same gap joins a get whose data has already gone, or fetches L into a second way.
     - High
     - The get entry stays live in a merged state until its install is settled. A store that matches it cancels the install, a load that matches it waits and looks up again, and a fill looks for its line in the set before it chooses a victim (rule 4 and section Load misses and fills).
     - test=merge (store and load in the gap at each gap length), pipeline model
   * - R2
     - Load X hits line L in way 2. At the next edge a fill for line M takes way 2 of the same set, and X's data read then returns M's bytes as L. An update write can land on the replaced way in the same manner.
     - High
     - Each bank compares the set and way of a fill with the lookups in S2 and S3 and with pending update writes, and the fill waits or takes another victim (rule 5).
     - test=misses (a fill to a hit's set at each pipeline offset)
   * - R3
     - Store A coalesces into open entry E in the cycle in which put issue picks E. The put reads E before A's masked write lands, and A's bytes never reach the remote.
     - High
     - Coalescing wins over issue, and issue skips an entry that a store coalesces into in that cycle or whose store-data write is pending (rule 2).
     - test=stores (a store in its entry's issue cycle), message model, pipeline model
   * - R4
     - A store to a line whose put is in flight waits in S1 for the acknowledgment. Every request behind it waits a whole network round trip, about 1,400 cycles for the round trip taken in the case.
     - High
     - A line may have one issued and one open entry, and the open entry's put follows the older one (rule 1).
     - test=stores (repeated rewrites of one line while unrelated hits keep their 7-cycle latency), test=merge (loads over an issued and an open entry while the older put is held)
   * - R5
     - With a read-merge-write for each store, eight 8-byte stores to one line take 16 accesses of one bank, and stores pass at half rate. The second store also reads the line before the first one's write lands and writes the old bytes back.
     - Medium
     - The cache is updated once per put, when the put is issued, by one read-merge-write through the bank pipeline that reuses the put's read of the store data.
     - test=stores (back-to-back update-mode stores, checked after the acknowledgment)
   * - R6
     - Load merges, fill merges and put issue share one store-data read port. With loads always first, a loop that rereads eight freshly written lines starves the puts and fills of those lines.
     - High
     - One arbiter owns the port. A load reads it only when its match found an entry and waits when it loses, and puts and fills have a guaranteed share.
     - test=merge (the write-then-reread loop must make progress)
   * - R7
     - Window W is remapped from node 1 to node 2 while it has traffic. Stores on both sides of the write coalesce into one put, and a load after the write joins a get to node 1.
     - High
     - Store and get entries take the node and remote address when they are created. A descriptor write waits until W has no live store or get entry and then sweeps the tags.
     - test=ring (remap in mid-traffic with stores and gets in flight)
   * - R8
     - A one-bit epoch that marks responses from before a reset repeats after two resets and is unknown at power-up. A late response from before both resets is taken by a new entry with the same index.
     - High
     - No epoch. After a core reset no command is sent, and every response is accepted, dropped and counted for 4,096 cycles, the network's longest response time, by a counter loaded by reset.
     - test=core_reset (two resets with late responses), test=protocol (dropped responses)
   * - R9
     - The ring has no flow control. A frame that starts in the first ring cycles after ring_rst_n rises, or that arrives while the core is in reset, is lost or decoded from its middle, and the master is not told.
     - High
     - Each write frame carries a taken flag that the station sets only when it accepts the frame. The pass-through registers have no reset, and the master retries a frame that comes back not taken.
     - test=ring_reset (ring reset mid-frame, frame in the first ring cycle after reset), test=core_reset (ring writes during a core reset), test=ring (retries)
   * - R10
     - core_rst_n falls 200 ps before an edge while host_req_ready is still high from its register. The block takes a load at that edge although the logic behind the port is already in reset.
     - Medium
     - host_req_ready and net_rsp_ready are gated by the synchronized reset after their registers. S5 refines this fix.
     - test=core_reset (reset with valid high)
   * - R11
     - A macro clock offset of 40 ps built at SS shrinks to about 23 ps at FF, where clock buffers are about twice as fast, and flops that feed macros miss the 50 ps macro hold at FF. The budget also counted 35 macro clock pins, but the 17 register files have two each, which makes 52.
     - Medium
     - The offset is sized at FF, one delay cell is budgeted on each of the 6,480 macro input pins, and flop-to-macro paths give up about 70 ps of setup at SS. As built, the offset is not: the macros hang on the registers' tree, -12.8 to 13.4 ps from the mean register at SS (r39 clock report), and hold repair pads the macro inputs where hold needs it.
     - Hold at FF after the clock tree; r39 sign-off hold at FF +8.2 ps over every path, macro inputs included
   * - R12
     - Host and network strips 30 um wide beside two banks of 80.5 um leave 3 um between the banks in a core 224 um wide.
     - Medium
     - The host and network pins and registers lie within the height of the middle band, and the banks may reach the west and east core edges.
     - Floorplan check, global-route congestion map at the middle band
   * - R13
     - With the merge on the west side, fill data, merged fills, bank reads, store bytes and host store data cross the middle band twice. That is about 3,200 wires through one cut with about 4,200 tracks, over 90% where the register files sit.
     - Medium
     - stpw_rsp_merge sits at the centre between the four channel mouths, so bank reads stay local and one 512-bit completion bus runs west.
     - Global-route congestion map at the middle band
   * - R14
     - The cell setting in the limits, 164,000, is above the 110,000 synthesized cells that one sign-off level holds.
     - Not adopted
     - The setting is the size against which sign-off checks the synthesized cell count, kept at twice the estimate, and does not claim that one level holds that many cells. The capacity of one level is protected by counting cells at the first synthesis and setting BANKS to 2 if the count is too high.
     - First synthesis cell count
   * - R15
     - A flat layout of this size takes about two hours, which misses the 30-minute CI target.
     - Not adopted
     - The two-hour figure is for the open placer and router. The flow places and routes with a different tool, which is expected to fit the target at full size.
     - CI flow time
   * - V1
     - A descriptor write fences window W while its entry E for line L is open. A store to L waits in S1 for the fence and matches E in every cycle, and the original rule 2 then kept E from issuing. The fence waits for E, E waits for the store, and the block deadlocks.
     - High
     - Only a store that coalesces into an entry and leaves S1 in that cycle blocks the entry's issue. A request that only waits in S1 does not (rule 2).
     - test=ring (a descriptor write with a waiting request to an open entry's line), message model, pipeline model
   * - V2
     - Entry A for line L is acknowledged but stays live because a get for L is live. The original rule 1 then issued the newer entry B for L, and a fill merged the two issued entries in no defined order, so A's older bytes could cover B's.
     - High
     - The newer entry's put is issued only after the older entry is freed, and a line has at most one issued entry (rule 1).
     - test=merge (two issued entries with a slow get), test=stores (two stores across a put, second entries behind held puts at every entry index), message model
   * - V3
     - With host_cpl_ready low, a get entry whose install has settled is freed while loads still wait for its data. The entry is reused and the waiting loads are never answered. In another case a load joins after the merge and receives data merged before a store that was taken ahead of the load.
     - High
     - The entry stays live until its install is settled and every waiting load has been handed to the completion queue, and no load joins it after the merge (rule 4).
     - test=merge (waiting loads with host_cpl_ready low and a store), test=misses (two loads to one line), message model, pipeline model
   * - V4
     - A lookup reads a tag word at the same edge at which a fill writes that word. The register file's output is undefined, the lookup can match a tag that is neither the old nor the new one, and it returns another line's data. The original rule 5 compared only lookups in S2 and S3.
     - High
     - A lookup whose tag read meets a tag write to the same word is discarded and repeated. The register-file model returns unknown data for that collision, so the testbench sees it.
     - test=misses (a lookup meeting a tag write)
   * - V5
     - core_rst_n falls just before an edge. The synchronizer output follows at once, so the synchronous-reset registers see an untimed reset at that edge and some take it while others do not, and the ready outputs fall in mid-cycle on an untimed path to the port.
     - Medium
     - The synchronizer output is registered twice, which makes assertion and release synchronous and timed. The ready outputs are driven low from the first registered stage, one cycle before the internal reset asserts.
     - test=core_reset (reset in mid-traffic, reset with valid high, access in the first ready cycle)
   * - V6
     - A stream in window W keeps running through a descriptor write to W. It issues a get after the fence has counted W's gets, and a line fetched from the old node is installed under the new mapping. A stream that runs past W's size fetches remote data outside W's mapping, or crosses into the next window's lines.
     - High
     - A descriptor write clears W's stream trackers before it waits for W's gets, no stream starts in W until the sweep ends, and every stream stops at its window's size (rule 6).
     - test=ring (remap with a held-back stream), test=misses (prefetch streams)
   * - C1
     - The get response's tag reached s2_joinable_q through the whole S1 join decision: tag decode, the compare with all 32 get entries, the match with the S1 hit vector and the joinable reduction, twelve cells after the port. With the port budget of 355 ps counted from the mean register arrival, the placement estimate after the clock tree missed by 27.0 ps at SS (net_rsp_tag[5] to u_req_pipe.s2_joinable_q, r39).
     - Medium
     - The S1 join decision no longer looks at the port. The response that the port takes at an edge is compared with the get entry that S2 holds after that edge and kept for one cycle in s2_responded_q, which S2 reads beside s2_joinable_q, and s2_joinable_q drops it at the next edge. The load joins or stays away at exactly the same edges as before. The port now reaches a register through a compare of five bits, and the path is gone from the worst endpoints (r42).
     - Pipeline assertion "S2 get entry state out of step", now on the joinable value that S2 uses; test=misses and the full testbench; equivalence of the routed netlist
   * - C2
     - The enable of the command register's clock gate starts at net_cmd_ready. The tree builder put the gate, which clocks 154 registers, four levels from the root at 154 ps, against about 297 ps at the registers, so its enable had a third of the period left after the port budget and missed by 26.8 ps at SS (r39). The data register's gate (512 registers) missed by 17.1 ps, and the host queue gates, whose enables start at host_req_valid, were next.
     - Medium
     - At first, every clock gate whose enable started at an input port and that clocked more than 16 registers was split by the layout into gates of 16 registers or fewer (r42). Setup after the tree then moved by 12 ps with small changes elsewhere (r46), and the layout's copies of the gates left the netlist unprovable by the project's equivalence check. The egress queues (rows E1 to E7) now keep both ready inputs off every clock gate enable, and the layout no longer splits gates.
     - make check-gates (no enable reached from a data input port, after synthesis and after the tree); make check-flow; make equiv; sign-off clocks and slack
   * - E1
     - A command is taken, and net_cmd_data is driven in the next cycle from the head entry of a two-entry queue through its select tree (about 665 loads) and a 2:1 multiplexer. The synthesis estimate missed the clock on u_net_if.head_q to net_cmd_data[421] by 8.2 ps, where the frozen egress register had +140.0 ps.
     - Medium
     - Every network output pin is still driven by the egress register, which has no clock gate. A command taken while the register is occupied waits in one held entry, and net_cmd_ready steers only the register's data multiplexer (hold, held entry or new command).
     - Synthesis estimate; make check-flow and the final report on the paths to net_cmd_*; sign-off slack
   * - E2
     - The same case at the completion port, driven from five entries through an AND-OR tree: +17.8 ps in the estimate, and 4,539 flops, not 2,451, would have to stand within 30 um of the west pins.
     - Medium
     - The egress register stays at every host completion pin, with no clock gate and host_cpl_ready on its data multiplexer alone. Every push is written into the 4-entry queue, and a push into an empty queue also goes straight to a free egress register, so the queue's clock gates never see the port.
     - Synthesis estimate; make check-flow; sign-off slack and port skew
   * - E3
     - A fill answers a waiting load, and cpl_push opens a completion queue entry's gate. With the port gone from the enable the layout would no longer split these gates, and a gate for 522 registers was clocked about 143 ps before its registers (r42). The enable from the fill service, which crosses the die, had 196.5 ps in the estimate with no wires.
     - Medium
     - Each queue entry is clocked by 18 gates of 29 bits in the RTL, so that each gate sits one level above its registers.
     - make check-gates, which prints each enable's slack after the tree; sign-off slack
   * - E4
     - net_cmd_ready reaches the 64 store entry and 32 get entry state machines through the transfer strobe sent in the same cycle, so the ready input reaches more than the egress's own registers.
     - Medium
     - The store buffer registers the transfer strobe with the entry's index, and an entry becomes SENT one edge after its transfer. An acknowledgment is decoded no earlier than the cycle after its response is taken, which is one edge after the transfer at the soonest, so the entry is SENT in time. The get tracker keeps the direct strobe, because it stands beside the east pins. The path had been the worst after the clock tree once scan_en was moved (+1.2 ps at SS, r47).
     - test=backpressure (responses taken at the edge after their command's transfer); make check-flow; sign-off slack
   * - E5
     - A response is taken one edge after its command's transfer. The testbench's network never answered sooner than five cycles, so the state step at the transfer edge was never tested against an immediate response. The interface sets no minimum response time.
     - Medium
     - A bench phase with no minimum response delay and random net_cmd_ready.
     - test=backpressure
   * - E6
     - The specification still described the egress as one register (Units, Pipeline stage S6, the clock gates split by the layout, the equivalence row of the pending list).
     - Low
     - The documents were brought to the change, with its measured cell count.
     - Documents
   * - E7
     - A put and a get are held in the command egress while net_cmd_ready is low, and responses with their tags arrive. The block must drop the get response and count the acknowledgment in PROTOCOL_ERR, since neither command is outstanding. The pipeline model issues a command and sets its entry's state in one step, so it leaves this window out.
     - Low
     - The RTL already drops both, as the interface requires. The pipeline model leaves the egress out, since the held command is a delay between the take and the network, like the network's own latency, and a bench case covers the window.
     - test=backpressure (stray responses while commands are held)
   * - K1
     - The proposal said that a clear sent after a read frame is taken only once that read is answered. A read frame that the station turns away (during a descriptor fence, say) comes back not taken exactly like one that started the read. Descriptor write, read of 0x90 and write of 0x90 sent back to back: the read is turned away, the clear is taken at a count of 272, and the retried read answers 145, so 272 events are never reported.
     - Medium
     - Section Registers of "stpw interface" tells firmware to send the clear only once the read's answer has come back, and that events between the read and the clear are discarded with the clear.
     - test=ring (its counter cases: a read answered before its clear)
   * - K2
     - The target of 288 rerouted nets counted only the nets whose pins change, and the plan said the clock tree is untouched. The router also moves wires of neighbouring nets to clear its own violations, one of them a clock leaf net in a trial of the script: 289 to 298 nets in the trials.
     - Medium
     - The script takes an attempt back where the router moves a wire of 1.0, keeps the new cells out of the rows that the moved wire crosses, and tries again, up to four times. It fails if a clock net moves. The target allows 5% of the planned nets for moved neighbours (302).
     - ECO run, frozen check (nets_rerouted, clock_tree)
   * - K3
     - The interface defined the outcome by the cycle in which the core takes the write, which no port shows. The core takes it a few core cycles after the frame, through a synchronizer, so an event near the clear cannot be placed before or after it from the ports.
     - Low
     - The interface says that, seen from the ring, an event about the time of the clear may be counted on either side. The bench sweeps an event's offset from the clear's frame over six cycles and checks that exactly one offset is counted neither by a read before the clear nor after it, which is the clear's own cycle.
     - test=ring (its counter cases)
   * - K4
     - The 1.0 text says that a ring write the core has not taken when the core reset asserts is lost. A reset pulse of 1 ns lets a clear frame be taken and applied after the reset ends, where it erases the first drops of the post-reset drain. With a 40 ns pulse the write is lost as stated.
     - Low
     - The interface says that such a write is lost if core_rst_n stays low for ten ring_clk cycles (40 ns), and may be applied once the reset ends after a shorter pulse.
     - Documents
   * - K5
     - The plan said every new cell is LVT, while the script places the 128 gates on the D pins in SLVT.
     - Low
     - The plan gives the gates' SLVT flavour and its reason (the counters' increment paths, -0.4 ps with LVT gates in the first trial).
     - make eco1-check-final (SLVT share)
   * - K6
     - The decode table said that the NAND2's output is 0 only at addresses 0x90 to 0x93. It sees address bits 6, 5, 3 and 2 alone, so it is also 0 at 0x00, 0x10 or 0x80 in CFG_IDLE.
     - Low
     - The row was reworded. The gates were right, since the NOR2 with the OR4 restricts the clear to 0x90 to 0x93.
     - make eco1-equiv
   * - K7
     - The testbench patch was listed but did not exist yet, so the new runs, coverage and mutants on the patched RTL could not run.
     - Low
     - eco/bench.patch was added. Its counter cases run at the end of run test=ring, since sign-off takes twelve runs at most.
     - Sign-off bench, coverage and mutants on signoff/stpw_eco1.toml
   * - P1
     - The plan gave no price for a spare, and a fix on a thin path cannot be made on one at 709 ps. A change to the D input of u_window_table.put_err_q[13], made as ECO 1 made it, has +10.2 ps in 1.1. With the nearest AND2 of a group (8 um from the ECO 1 gate and 12 um from the flop) in series, the path ends near -29 ps at SS. A qualifier on u_get_tracker.candidate_valid_q (+17.4 ps) through the nearest AND2, 24 um from its driver, ends near -42 ps. 975 endpoints have less than 40 ps at SS.
     - High
     - The plan gives each spare's delay at SS and the price of a detour, and says that a fix on an endpoint below that slack is made on an input with slack or in the base layers. For the counters that is the clear side of the ECO 1 gates, with 229 to 260 ps. The spare list gives the worst setup slack of the registers within 20 um of each group.
     - The slack column of views/eco2/stpw_spares.tsv, written by make eco2
   * - P2
     - One more register stage can fail hold at FF, and a group held nothing to pad it. A spare flop clocked from its nearest leaf behind u_get_tracker.state_q[51] has -2.6 ps of hold at FF, and one behind u_net_if.held_valid_q -14.4 ps, since the spare's leaf arrives 35 to 38 ps after the source register's.
     - Medium
     - Each group holds an HB2xp67 (about 30 ps at FF) for the D side of a new stage, and the plan says that every stage built on a spare flop is timed for hold at FF.
     - Sign-off hold (func, FF) of the first metal-only ECO
   * - P3
     - 102 of the 155 spare flops took a gated leaf. The flop of the group at row 8, column 10 took a leaf behind the capture gate of store entry 56, so a stage built on it loads only when that entry captures, while an ungated leaf was 2.9 um away. A leaf must also not slow paths that its registers launch, not only those they capture.
     - Medium
     - The script takes the nearest ungated leaf within 15 um and a gated one only where none is near (44 flops of 155, in the bank channels and the gaps), and the spare list names the gate. The leaf rule reads the slack at each register's output as well as at its D pin.
     - The clock_gate column of views/eco2/stpw_spares.tsv; sign-off setup and clocks on signoff/stpw_eco2.toml
   * - P4
     - The spare flop was a DFFHQNx1, which no scan chain can take, so a used one would break full scan for good and its logic would go untested.
     - Medium
     - The spare flop is an SDFHx1, the layout's scan flop, with D, SE and SI held at 0. A fix that uses it can join it to a chain by metal, and the plan states the coverage of a used flop until it does.
     - make eco2-scan-shift (the 1.1 chains unchanged)
   * - P5
     - The plan said that the script fails if a wire of 1.1 moves, while its target kept 5% for neighbours that the router moves. With 147 cells ECO 1 still moved two nets of 1.0 after four attempts, and ECO 2 places over 2,000 cells.
     - Medium
     - The script holds every wire of 1.1 but the clock leaves that gain a flop as special nets during its route, so none can move, and places a spare elsewhere where its pin has no way in or its route leaves a violation. The allowance was dropped from the target.
     - The ECO run (FLW-0973 and FLW-0976), frozen check (nets_rerouted, clock_tree)
