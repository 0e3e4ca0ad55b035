stpw clocks and resets
======================

stpw has two clock domains. Everything runs on core_clk except the ring side of the register ring station, which runs on ring_clk. The two clocks are asynchronous in both modes. Their periods and the mode settings are given in "stpw specification", section "Clocking and test".

Each domain has its own reset port, and the two resets are independent. Signals pass between the domains only inside the ring station, through the handshake described below, so the station and the two reset synchronizers hold all crossings of the design.

Reset synchronizers
-------------------

Each reset port drives one stpw_reset_sync on the clock of its domain. The port asserts the synchronizer asynchronously, and the synchronizer releases on its clock. Its output is then registered twice by plain flops, so the reset that the logic sees asserts and releases at clock edges and both of its edges are timed.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Use
   * - async_stage1_q
     - Asynchronous clear from rst_n_in
     - First synchronizer stage
   * - async_stage2_q
     - Asynchronous clear from rst_n_in
     - Second synchronizer stage
   * - rst_early_q
     - None
     - Drives rst_early_n
   * - rst_q
     - None
     - Drives rst_n, the synchronous reset of the domain

When the port falls between two edges, rst_early_n is low after the next edge and rst_n after the edge that follows. When the port rises, rst_early_n rises after the third edge and rst_n after the fourth, or one edge later if the first stage goes metastable. The core uses rst_early_n to force its ready and valid outputs low one cycle before its logic enters reset.

The two synchronizer stages are the only flops with an asynchronous clear in the design. They stay off the scan chains. With test_mode high, a multiplexer after the second stage passes the port straight to rst_early_q, so that the tester controls reset through the two registered stages.

In shift mode the tester drives each reset port as data of its own clock, and removal is checked at the clear pins of the two synchronizer stages. The layout puts a hold delay cell (HB4xp67) between each reset port and those pins, because the functional constraints that timing repair reads leave the asynchronous assertion without a hold check.

Clock gates and their enables
-----------------------------

Every clock gate is an instance of the RTL, and the layout adds none. A gate captures its enable at its own clock, and the tree builder puts a gate that clocks hundreds of registers near the root, where its clock arrives up to about 140 ps before its registers'. Two rules keep the enables inside the period:

- No enable starts at an input port other than scan_en and test_mode. The egress ports keep their ready inputs off the gates ("stpw specification", section Egress queues), and ``make check-gates`` fails if any data input port reaches an enable, after synthesis and after the clock tree.
- A gate whose enable comes from far across the die clocks few registers. Each entry of the completion queue, whose push comes from the fill service in the middle of the die, is clocked by 18 gates of 29 bits, so that each gate sits one level above its registers.

``make check-gates`` also lists each gate's worst enable slack.

Useful skew
-----------

The tree builder balances every register of a clock to the same arrival, within its skew bound, and no register or clock gate is clocked later by hand. An earlier layout clocked three cells one buffer later in its routed ECO to meet setup on paths from input ports. With the ready inputs kept off the clock gate enables and the join of the get response taken off the port (findings C1, C2 and E1 to E7 in "Design review"), those paths meet setup after the clock tree, and the ECO repairs only what routing costs (r47).

Ring handshake
--------------

A register access crosses from the ring to the core and back by a four-phase handshake.

1. At the last word of a frame that it accepts, the ring side loads hold_write_q, hold_addr_q and hold_data_q and raises request_q.
2. The core sees the request through a two-flop synchronizer. It copies the held payload into cfg_write_q, cfg_addr_q and cfg_wdata_q and raises cfg_valid.
3. When the core answers with cfg_done, cfg_valid falls. For a read, cfg_rdata is loaded into read_data_q. Then acknowledge_q rises.
4. The ring side sees the acknowledgment through its own synchronizer. It drops request_q and, for a read, copies read_data_q into answer_data_q.
5. The core sees the request low and drops acknowledge_q. The ring side starts no new request until it sees the acknowledgment low.

Only request_q, acknowledge_q and armed_q are synchronized. The payload is never sampled while it can change, because each register that samples it is enabled by a synchronized signal that was raised after the payload settled. hold_write_q, hold_addr_q and hold_data_q load at the edge at which request_q rises and then hold until the request has been acknowledged, and the core copies them only after the request has passed its synchronizer. read_data_q loads at the edge at which acknowledge_q rises and then holds until the next read, and the ring side copies it only after the acknowledgment has passed its synchronizer.

The core also returns armed_q. It is low in a core reset, and it rises once the core has seen the request low and is not serving a request. It falls when the request drops while the core still serves it. The ring side raises a request only while it sees armed high and the acknowledgment low, and it drops a request that it sees the core disarm.

Restart after a reset
~~~~~~~~~~~~~~~~~~~~~

After a core reset the core holds armed_q low until it has seen the request low. A request that was up across the reset is therefore never served, and a write that the core had not finished is lost, as "stpw interface", section "Resets" allows. The ring side sees armed low, drops the request and takes no frame until armed is high again. Because armed stays low as long as the request is up, even a core reset shorter than a ring cycle is seen by the ring side.

A ring reset drops request_q, and the core may still be serving that request, for example a descriptor write that waits for its fence. The core finishes it and holds armed_q low until it is done, so the ring side starts nothing in the meantime. The core lowers armed within a few core cycles of the request falling. The ring side can next raise a request no earlier than the last word of a frame that began after its reset ended, which is at least seven ring cycles later, so it always sees armed low in time.

Crossings
---------

The table lists the crossings with their schemes in the terms of the sign-off crossing check. Names inside the ring station are relative to its instance, and names inside a reset synchronizer are relative to the instance for that domain.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ring_rst_n port
     - async_stage1_q, async_stage2_q of the ring reset synchronizer
     - Reset
   * - core_rst_n port
     - async_stage1_q, async_stage2_q of the core reset synchronizer
     - Reset
   * - request_q
     - u_request_sync.stage1_q (core_clk)
     - Synchronizer
   * - acknowledge_q
     - u_acknowledge_sync.stage1_q (ring_clk)
     - Synchronizer
   * - armed_q
     - u_armed_sync.stage1_q (ring_clk)
     - Synchronizer
   * - hold_write_q, hold_addr_q, hold_data_q
     - cfg_write_q, cfg_addr_q, cfg_wdata_q (core_clk)
     - Qualified by u_request_sync
   * - read_data_q
     - answer_data_q (ring_clk)
     - Qualified by u_acknowledge_sync

In scan shift, test_mode is high and each reset port also reaches rst_early_q through the bypass multiplexer. That path is a crossing of the shift mode only.

Timing exceptions
-----------------

The crossings are not timed by the clock relationship, which is meaningless for asynchronous clocks. Each is bounded as a path instead. For each crossing in the table other than the reset ports, constrain the path from the launching register to the receiving register with set_max_delay and -ignore_clock_latency, and remove its hold check with set_false_path -hold.

The bound is one period of the faster clock, 709 ps, in both directions. A qualified register samples its payload no earlier than the second core edge after the first synchronizer stage has caught the request, so a payload that arrives within one core period is settled with a period to spare. The same bound on the synchronizer inputs keeps the delays of request_q, acknowledge_q and armed_q alike, so the ring side sees the acknowledgment fall no later than armed rises after a withdrawn request.

Do not declare the two clocks as asynchronous clock groups. In the timing tools, a clock group excludes the paths outright, so the maximum delays above would not be checked. Because no other path crosses between the domains, the bounded paths are all that the two clocks share.
