stpw verification
=================

The block is verified by one self-checking testbench, stpw_tb, and a reference model, both written from "stpw interface" alone. The bench drives every port of stpw as its neighbours would, and checks every transfer against the model as it happens. It never looks inside the design, so it runs unchanged on the RTL and on netlists.

How the bench is built
----------------------

The bench instantiates stpw once, as ``dut``, and reads the number of banks from ``stpw_pkg::BANKS``. core_clk runs at the period given by ``+period_ns`` (0.709 ns by default) and ring_clk at 4.0 ns. Both resets are low at time zero and are released after ten ring cycles. A run then maps its windows over the ring during the post-reset drain and waits for STATUS to clear.

It has these parts:

- A host driver, which offers loads and stores and holds each request until it is taken. Tags of loads are unique among outstanding loads unless a test asks for a repeated tag.
- A completion checker, with host_cpl_ready always high or random.
- A network model with a remote memory for every node. It checks each command, applies a put at the remote before its acknowledgment is sent, and answers a get with the remote line as it was at the get's transfer or at its response, chosen at random. Responses come back in random order after a random delay (at most 4,000 cycles), one per cycle at most. A test can hold a line's response, release it at a chosen cycle, or make it carry net_rsp_err.
- A ring master, which sends six-word frames to station 1, retries every frame that comes back not taken, and reads a register in two steps. The ring monitor compares every word leaving the ring with the word that entered one cycle before it.
- A watchdog, which ends a run that has not finished within its cycle limit (20,000 to 40,000 core cycles).

The reference model (package ``stpw_model_pkg``) keeps the registers as the ring has set them, the host's view of every remote line, and the stores of each line that still wait for a put. A ring write is taken as applied once the next frame has been taken. While a write is pending, a request may follow either register set, and the bench avoids stores whose outcome would depend on it.

What is checked
---------------

Every transfer is checked when it happens:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - host_cpl
     - The status is 1 with zero data for a window fault, and 2 with zero data only if a get for the line was answered with an error while the load waited. Status 0 data is the remote line with every earlier store laid over it. A byte may also hold a later store's value, but only if a get for the line was live while the load was outstanding (section Outcomes where requests meet).
   * - net_cmd put
     - The tag is ``10eeeeee`` and no other put for the line is outstanding. The bytes and data are exactly those of the next run of the line's waiting stores, in store order, with the latest value of each byte.
   * - net_cmd get
     - The tag is ``000ggggg``, the byte enables are all ones, and no other get for the line is live. The line lies in a valid window of that node and below its size, and a load to the same line or to one of the window's prefetch depth of lines before it has been taken.
   * - host_cpl, net_cmd
     - Valid and payload stay unchanged until the transfer.
   * - All core ports
     - From the second edge of a core reset (the third at power-up) host_req_ready, net_rsp_ready, host_cpl_valid and net_cmd_valid are 0. host_req_ready stays 0 for 32 cycles after the release, net_cmd_valid for 4,096, and net_rsp_ready is 1 from 8 to 4,096 cycles after it.
   * - Ring
     - Words outside frames for station 1 leave unchanged, a frame's flag and first word never change, a taken frame keeps its flag, and a write or an untaken frame keeps its data words. No frame is taken if either reset was low while it was received.

A control output that is unknown after reset fails the run. At the end of every run the bench waits until all loads are answered and every store has been put and acknowledged. It then reads FAULT_COUNT, RSP_DROPPED, PROTOCOL_ERR and PUT_ERR_COUNT over the ring and compares them with the model, and compares every remote line that the host wrote with the host's view of it. A line whose put was answered with an error is left out of both data checks.

Runs
----

Each run is named by its plusargs. All of them end with the drain and the comparisons above.

.. list-table::
   :header-rows: 1

   * - Run
     - Coverage
   * - ``+test=workload``
     - Streaming loads offered every cycle to 3,000 consecutive lines of four windows, all missing, with gets answered after 14 to 20 cycles, followed by 256 stores. It measures the host request rate and the fill rate over 2,000 cycles.
   * - ``+test=latency``
     - A load hit in each bank with nothing else in the block, which must complete exactly 7 cycles after it is taken, and two pairs of loads that share a tag.
   * - ``+test=stores``
     - Eight stores coalescing into one put, closing by timeout (100 and 0) and by threshold (oldest first), closing by a full line, update mode (no refetch and a 7-cycle hit after the put) and invalidate mode (the next load fetches again), two stores across a held put, a store at each cycle around its entry's issue (R3), 100 rewrites of one line while hits keep their 7-cycle latency (R4), back-to-back update-mode stores checked after the acknowledgment (R5), all 64 entries closed by timeout at once, a young entry rewritten while it is the only open one (80 times, so that every record slot is used, with whole-line stores to other lines in between), and a full store buffer while commands are held back.
   * - ``+test=misses``
     - Scattered misses, two loads to one missing line at gaps of 0 to 6 cycles with a single get, prefetch streams within depth and size and none with prefetch disabled, a get answered with an error, and a fill released at each offset from -3 to 8 cycles of a hit to each way of its full set, with a miss to the same set one cycle after the hit (R2, and a lookup that meets a fill's tag write). For every tag bit and every bank it then loads lines that differ from the four cached lines of a set in that bit alone, which must miss, and it starts a stream in each of 32 windows.
   * - ``+test=merge``
     - A store and a load at each gap of 0 to 10 cycles after a fill's response (R1), write-then-reread loops over eight lines in both modes (R6), two entries of one line with a slow get outstanding, and loads waiting on a get while host_cpl_ready is low and a store arrives.
   * - ``+test=ring``
     - Writes and reads of every register, reserved bits, unlisted addresses, back-to-back and cut-short frames, frames already taken and for other stations, region, window and size faults with FAULT_COUNT, a remap with stores and gets in flight while other windows keep flowing (R7), descriptor writes while the next request meets an open entry, and a remap while a prefetch stream is held back.
   * - ``+test=core_reset``
     - A core reset in mid-traffic with valid held on host_req and net_rsp (R10), a ring write sent into the reset (R9), the register values after it, the first request in the first ready cycle, a second core reset inside the drain with responses from before both resets arriving late (R8), and traffic on the same lines after the drain.
   * - ``+test=ring_reset``
     - A ring reset in the middle of a frame and a frame during the reset (both not taken) while host traffic continues, a frame in the first ring cycle after the release, and a write repeated after a ring reset that followed it closely (R9).
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 2,500 random loads and stores over six windows in both modes, with faults, random response delays and order, random backpressure on host_cpl and net_cmd, errors on 2% of gets and 1% of puts, and mode changes of a window in mid-traffic.
   * - ``+test=protocol``
     - Responses with tags of no live entry and put acknowledgments with no put outstanding (RSP_DROPPED, PROTOCOL_ERR), enough of them to move counter bit 6, a store waiting at a descriptor fence while its line's open entry must be issued (four trials whose requests straddle the fence's start), two entries of one line merged around a fill in both modes, and waiting loads while their get entry could be reused.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - host_req_per_cycle
     - workload
     - Requests taken per cycle over the 2,000-cycle window
   * - fill_per_cycle
     - workload
     - Get responses taken without error per cycle over the same window
   * - banks
     - workload
     - BANKS of the design
   * - load_hit_cycles
     - latency
     - Cycles from the request transfer to the completion transfer of the first hit

Running the bench
-----------------

``make bench`` runs every run as sign-off does, in Verilator. To run one by hand, build the bench with the files of design.json followed by the bench's files, as sign-off builds it, and start the program from the project's root with the run's plusargs. Two more plusargs help when a run fails. ``+trace=KEY`` prints every event of one remote line, where KEY is the node in bits [63:48] and the remote line address (bits [53:6]) below it, in hexadecimal. ``+ring_trace`` prints every frame that comes back.

The bench also runs in four-state simulation with the same files and plusargs. Its tasks and per-edge monitors are class methods, because Verilator otherwise copies every task into each caller and the bench takes over ten minutes to compile.

Choices where the interface is silent
-------------------------------------

- A hit load may not show the bytes of a store taken after it. That freedom is used only when a get for the line was live while the load was outstanding.
- An entry closed by timeout must put no earlier than the timeout and at most 24 cycles after it, a full line within 80 cycles and a threshold closing within 200. When many entries expire together their puts may queue, so the bench spaces such stores 6 cycles apart.
- The bench changes STORE_CTRL only while no entry is open, because an open entry may keep the timeout that was in force when it opened.
- The read of a descriptor after a core reset is checked only for its valid bit, and a size written above 4,194,304 must read back as written.
- A frame in the first ring cycle after a ring reset may come back taken or not. The ring master always completes a read that it has started, because reads of other registers come back not taken until it does.
- A transfer at the first edge after core_rst_n falls is allowed, and a load taken there gets no completion.

Not covered
-----------

The bench does not check scan, test_mode or the 64 scan ports, which stay at 0. It does not test a put acknowledgment for an entry that is live but not yet issued, because the port does not show when an entry is allocated. Counters are not run to their 32-bit wrap. Throughput with two banks and the stream setting of get entries kept free for demand misses are not measured. The drain's end is judged from the port release, so the few cycles of synchronizer delay at its end are not tested exactly.
