stpw verification
=================

The block is verified by one self-checking testbench, stpw_tb, and a reference model, both written from "stpw interface" alone. The bench drives every port of stpw as its neighbours would, and checks every transfer against the model as it happens. It never looks inside the design, so it runs unchanged on the RTL and on netlists.

How the bench is built
----------------------

The bench instantiates stpw once, as ``dut``, and reads the number of banks from ``stpw_pkg::BANKS``. core_clk runs at the period given by ``+period_ns`` (0.709 ns by default) and ring_clk at 4.0 ns. Both resets are low at time zero and are released after ten ring cycles. A run then maps its windows over the ring during the post-reset drain and waits for STATUS to clear.

Every port is sampled at the rising edge of its clock, and a transfer is counted where valid and ready are both 1 at that edge. The bench changes its inputs a quarter of the core period after the edge (1 ns after the ring_clk edge), never in the time step of the edge itself. The block captures request and response payloads in registers on gated clocks, and an input that changed at the edge could be taken there in one simulator and not in another.

It has these parts:

- A host driver, which offers loads and stores and holds each request until it is taken. Tags of loads are unique among outstanding loads unless a test asks for a repeated tag.
- A completion checker, with host_cpl_ready always high, random, toggling at every edge or held low. net_cmd_ready takes the same patterns.
- A network model with a remote memory for every node. It checks each command, applies a put at the remote before its acknowledgment is sent, and answers a get with the remote line as it was at the get's transfer or at its response, chosen at random. Responses come back in random order after a random delay (at most 4,000 cycles), one per cycle at most. A test can hold a line's response, release it at a chosen cycle, or make it carry net_rsp_err.
- A ring master, which sends six-word frames to station 1, retries every frame that comes back not taken, and reads a register in two steps. The ring monitor compares every word leaving the ring with the word that entered one cycle before it.
- A watchdog, which ends a run that has not finished within its cycle limit (20,000 to 90,000 core cycles for each test of the run).

The reference model (package ``stpw_model_pkg``) keeps the registers as the ring has set them, the host's view of every remote line, and the stores of each line that still wait for a put. A ring write is taken as applied once the next frame has been taken. While a write is pending, a request may follow either register set, and the bench avoids stores whose outcome would depend on it.

What is checked
---------------

Every transfer is checked when it happens:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - host_cpl
     - The status is 1 with zero data for a window fault, and 2 with zero data only if a get for the line was answered with an error while the load waited. Status 0 data is the remote line with every earlier store laid over it. A byte may also hold a later store's value, but only if a get for the line was outstanding while the load was. A get is outstanding from its net_cmd transfer up to, but not including, the net_rsp transfer of its response, so a load taken at that response edge or later gets no such freedom from it (section Outcomes where requests meet).
   * - net_cmd put
     - The tag is ``10eeeeee`` and no other put for the line is outstanding. The bytes and data are exactly those of the next run of the line's waiting stores, in store order, with the latest value of each byte.
   * - net_cmd get
     - The tag is ``000ggggg``, the byte enables are all ones, and no other get for the line is outstanding. The line lies in a valid window of that node and below its size, and a load to the same line or to one of the window's prefetch depth of lines before it has been taken.
   * - host_cpl, net_cmd
     - Valid and payload stay unchanged until the transfer.
   * - All core ports
     - From the second edge of a core reset (the third at power-up) host_req_ready, net_rsp_ready, host_cpl_valid and net_cmd_valid are 0. host_req_ready stays 0 for 32 cycles after the release, net_cmd_valid for 4,096, and net_rsp_ready is 1 from 8 to 4,096 cycles after it.
   * - Ring
     - Words outside frames for station 1 leave unchanged, a frame's flag and first word never change, a taken frame keeps its flag, and a write or an untaken frame keeps its data words. No frame is taken if either reset was low while it was received.

A control output that is unknown after reset fails the run. At the end of every run the bench waits until all loads are answered and every store has been put and acknowledged. It then reads FAULT_COUNT, RSP_DROPPED, PROTOCOL_ERR and PUT_ERR_COUNT over the ring and compares them with the model, and compares every remote line that the host wrote with the host's view of it. A line whose put was answered with an error is left out of both data checks.

Runs
----

Each run is named by its plusargs. ``+test`` can name several tests separated by commas, which then run in turn after one start-up. All runs end with the drain and the comparisons above. Sign-off takes twelve runs at most, so it runs twelve of the tests at the end of the table behind another test: ``+test=latency,refetch_after_store,update_evictions +seed=3``, ``+test=stores,store_rate,update_store_rate``, ``+test=misses,misses_among_hits``, ``+test=merge,puts_among_hits,live_get_puts,update_read_behind_hits``, ``+test=protocol,fault_behind_entry,fault_fence`` and ``+test=ring_reset,stream_reserve,live_get_store_rate``. ``+test=merge`` also runs the cases of ``+test=load_after_response`` after its own. Each test also runs alone, and ``make bench-run BENCH_ARGS='+test=NAME'`` runs one in the simulator (see "Tools of the stpw build", Files).

.. list-table::
   :header-rows: 1

   * - Run
     - Coverage
   * - ``+test=workload``
     - Streaming loads offered every cycle to 3,000 consecutive lines of four windows, all missing, with gets answered after 14 to 20 cycles, then streams of whole-line stores to fresh lines of an invalidate-mode and of an update-mode window as in ``+test=store_rate``, followed by 256 stores. It measures the host request rate and the fill rate over 2,000 cycles and each store request rate over 800 cycles, and prints them as the figures host_req_per_cycle, fill_per_cycle, store_req_per_cycle and update_store_req_per_cycle.
   * - ``+test=latency``
     - A load hit in each bank with nothing else in the block, which must complete exactly 7 cycles after it is taken, two pairs of loads that share a tag, and bursts of 1 to 4 hits, 0 to 3 cycles apart, whose requests must each be taken and completed once, 7 cycles apart.
   * - ``+test=stores``
     - Eight stores coalescing into one put, closing by timeout (100 and 0) and by threshold (oldest first), closing by a full line, update mode (no refetch and a 7-cycle hit after the put) and invalidate mode (the next load fetches again), two stores across a held put, a store at each cycle around its entry's issue (R3), 100 rewrites of one line while hits keep their 7-cycle latency (R4), back-to-back update-mode stores checked after the acknowledgment (R5), a whole-line store to a cached update-mode line followed by stores and hits offered back to back, which must be taken one per cycle while the update waits, with every hit completing after 7 cycles, all 64 entries closed by timeout at once, a young entry rewritten while it is the only open one (80 times, so that every record slot is used, with whole-line stores to other lines in between), and a full store buffer while commands are held back. Two further cases reach every store entry. With a threshold of 4 and the puts held unanswered, 64 stores must close in store order until 60 puts have left and 4 entries remain open. Lines whose first put is held get a second store, in two passes that place the second entries in the upper and in the lower half of the buffer, and no second put may leave before the first is acknowledged. The first puts are then acknowledged for the newest line alone, then for the oldest line alone, and then for the rest newest first, and each acknowledgment must release its own line's second put and no other. Another 48 entries are each written in part by two stores, with stores to the other entries between them, and must still close by timeout. Last, with every entry held by a put that is not yet acknowledged, each acknowledgment in turn frees one entry, which a store past window 2's size must take and give back before the next store can use it.
   * - ``+test=misses``
     - Scattered misses, two loads to one missing line at gaps of 0 to 6 cycles with a single get, prefetch streams within depth and size and none with prefetch disabled, a get answered with an error, and a fill released at each offset from -3 to 8 cycles of a hit to each way of its full set, with a miss to the same set one cycle after the hit (R2, and a lookup that meets a fill's tag write). In each bank in turn, a fill and the update of a whole-line store in an update-mode window then arrive while hits read that bank in every cycle, so that the bank's write register holds one of them while the other waits, and both lines are read back. For every tag bit and every bank it then loads lines that differ from the four cached lines of a set in that bit alone, which must miss. The four lines are loaded one at a time, so that they fill the four ways of the set, because lines that miss together choose the same invalid way. Eight streams are restarted by back-to-back misses in ascending, descending and again ascending window order, and every stream must fetch the lines of its prefetch depth. Last, it starts a stream in each of 32 windows.
   * - ``+test=merge``
     - A store and a load at each gap of 0 to 10 cycles after a fill's response (R1), write-then-reread loops over eight lines in both modes (R6), two entries of one line with a slow get outstanding, loads over an issued and an open entry of one line that find the completion queue full (so that they wait in S2 after reading both entries) and must complete with the newer bytes while the older put is still held, and loads waiting on a get while host_cpl_ready is low and a store arrives. Last, a line's get response is taken at the port while a fill ahead of it waits for room in a full completion queue, and a load of the line taken at that edge or up to three cycles later is followed by a store to the line, whose bytes the load must not return. Held gets of other lines occupy the lower entries, so that the trials place this get on each of the 32 get entries. The run then goes on with the cases of ``+test=load_after_response``.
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
   * - ``+test=backpressure``
     - Back-pressure on host_cpl and net_cmd under mixed traffic, with held and toggling readys, a core reset and a ring reset while both readys are low, each reset again in the cycle that both readys fall, a full command egress at the end of each post-reset drain, responses in the cycle after each transfer, and stray responses to commands that wait in the block (see Back-pressure run).
   * - ``+test=fault_behind_entry``
     - Requests outside the region, each with one bit of [63:35] flipped, in an invalidate-mode and an update-mode window with answers after 18 to 22 cycles. A load to the line of a live get and stores 1 to 4 cycles behind an open entry of their line come first. Then, in each mode and with bit 35, 48 or 63 flipped, a store opens an entry (STORE_CTRL timeout 300, threshold 127), and 21 and 22 cycles later come a load to the store's line outside the region (tag 2) and a load of another line of the window (tag 3). A faulting load must complete within 10 cycles of being taken, the load behind it within 100, and the store's put must leave 300 to 324 cycles after the store with the store's bytes alone.
   * - ``+test=misses_among_hits``
     - Streams of 400 loads, one a cycle, with host_cpl_ready at 1 and every get answered after 20 cycles. In the first kind the loads hit 16 cached lines over all banks and the 100th misses, once in each bank. In the second they hit eight cached lines of one bank, and the 100th to 102nd miss two lines of that bank and one of the next, once for each bank. The missing lines take sets that no cached line uses. Every load must complete within 200 cycles of being taken, several times the 30 or so that a miss takes without contention.
   * - ``+test=puts_among_hits``
     - An update-mode window with STORE_CTRL timeout 30 and answers after 20 cycles, once for each bank. Eight lines of the bank are cached, a store with byte enables 0xFF goes to one of them and a store with 0xFF00 to a line of the next bank, and then 400 loads of the eight lines follow one a cycle. Each store must leave as one put within 94 cycles of being taken (the timeout and a margin of 64 for the update of the put before it), and the updated line must then hit after 7 cycles.
   * - ``+test=store_rate``
     - Whole-line stores to fresh lines offered one a cycle, with STORE_CTRL timeout 200, net_cmd_ready at 1 and every command answered after 16 cycles, in an invalidate-mode window, then with a load that hits between every two stores, and then both again in an update-mode window. Each stream offers 1,400 requests and counts those taken in 800 cycles from the 500th on, once the store entries have filled at any put rate of a third or less. The invalidate-mode stores must be taken at 0.99 a cycle or more. The three other rates are printed here and judged in ``+test=update_store_rate``.
   * - ``+test=refetch_after_store``
     - An invalidate-mode window with STORE_CTRL timeout 16. For each bank, a cached line is stored to, and a load of it follows the store 1, 2 or 3 cycles later, with loads of cached lines of the next bank in the cycles between. The store hits and invalidates the line, so the load must fetch it again with exactly one get, and the store's bytes must be laid over the fetched line.
   * - ``+test=stream_reserve``
     - A window with prefetch depth 15 and STREAM_CTRL with prefetch on and a reserve of 32, which leaves no get entry to a stream. A miss starts a stream that is held back, the reserve is then set to 32, 48, 62 or 63, and eight more misses of the window follow 1 to 8 cycles apart, so that one of them meets the held stream's next try. No prefetch get may leave in any of the four rounds.
   * - ``+test=update_store_rate``
     - STORE_CTRL timeout 200 and threshold 127, net_cmd_ready at 1 and every command answered after 16 cycles, in an invalidate-mode and then an update-mode window. 256 lines are loaded and loaded again, which must all hit. Then come whole-line stores to the 256 cached lines in turn, each line stored again 256 cycles later, and with STORE_CTRL timeout 16 part-line stores (random byte enables, never all 64) to the same lines, alone and with a load that hits between every two stores. In the update-mode window whole-line stores to fresh lines follow, alone, with hits, and with every command answered after 44 cycles, so that 56 or more store entries must carry puts (read from the put tags), and in both windows stores to 8 lines in turn that never write all of chunk 7, so that each entry closes on its timeout. Every stream offers 1,400 requests and must be taken at 0.99 a cycle or more, counted over 800 cycles from the 300th request, and each part-line store must leave as a put of its own. The cached lines are loaded back afterwards, and in the update-mode window they must still hit, so that the model judges the cached data.
   * - ``+test=fault_fence``
     - In each window mode, a load misses a line of a valid window and its get is answered 1,500 cycles after its transfer. A ring write of DESC_BASE and of that window's descriptor then starts a fence that waits for the get. About 90 cycles later a faulting load with other window bits goes in, and about 100 cycles later a load to REGION_BASE with bit 40 (or 63) flipped and the fenced window's bits. Both must complete with status 1 within 7 cycles of being offered, and the get must still be outstanding when the second is taken, or the case was not reached.
   * - ``+test=update_evictions``
     - An update-mode window, six sets with eight lines each and eight lines kept alone in their sets for hits. Twelve phases, drawn from the seed. Even phases run random episodes: a line is loaded, stored to (whole or part line) while its get is live or once it is cached, and other lines of its set are loaded so that fills evict ways, sometimes with a second store or a burst of hits to one bank, under varied network delays, timeouts of 4 to 100 and thresholds of 2, 6 and 127. Odd phases empty the cache by a remap, fill the four ways of a set one line at a time, and then three times store to those lines back to back while hits hold the bank and a new line of the set is fetched so that its fill lands among the puts. All 48 lines are loaded back at the end, and the model judges every load and the remote memory.
   * - ``+test=live_get_puts``
     - Two cases of a put whose line its stores found only in a live get, in an update-mode window. In the first a load misses a line and its get is held, with an answer that carries the line as it was before the store. A store goes to that line, and 63 whole-line stores to fresh lines follow one a cycle. The put must leave while the get is live and at least 32 cycles before the last store, and no request cycle may be lost. After the get is answered the line is loaded again: it must hit with no get sent, and the model judges its bytes. In the second, 63 entries hold fresh lines whose puts are held, a store goes to a line whose get is held, and one more store waits for an entry. The line's get is answered 6 cycles after its store and its put at once. Both puts must leave, the waiting store must reuse the line's entry, and its put must leave at most 20 cycles after the line's put, a bound set from the 16 cycles measured (the put's answer, the four-step free check and the store's own way to its put).
   * - ``+test=live_get_store_rate``
     - STORE_CTRL timeout 200 and threshold 127, gets answered 1,500 cycles after they leave and puts after 16, in an invalidate-mode and then an update-mode window. In each case fresh lines are missed and, while all their gets are live, stores go to them one a cycle: whole lines to 32 lines twice and once, whole lines to 24 lines followed by 200 loads that hit, and part lines (chunk 7 never written) to 24 lines once and twice followed by 400 hits. Every case must be taken at 0.99 a cycle or more, every store must be taken before its line's get is answered, the hits must send no get, and the lines are loaded back afterwards. Both modes are printed before any case is judged.
   * - ``+test=update_read_behind_hits``
     - In each bank, twelve lines of an update-mode window are cached (prefetch off, STORE_CTRL timeout 30 and threshold 127, answers after 20 cycles), 1 to 4 stores of one 8-byte chunk go to the first of them and four to lines of the next bank, and 320 loads of lines 6 to 11 follow one a cycle. Every put must leave within 60 cycles of its store (36 for an entry closed by its timeout and 6 for each put slot ahead of it), and the loads may lose at most two request cycles for each read and each write of an update in their bank. Four stores in an invalidate-mode window and four whole-line stores run as controls under the same bounds, and the stored lines are loaded back so that the model judges them.
   * - ``+test=load_after_response``
     - An invalidate-mode and an update-mode window in turn, with STORE_CTRL timeout 16 and answers after 20 cycles. A line's get is held, and then the get of a second line with 24 loads waiting on it. The second line is answered first and the line 6 cycles later, so that the line's response waits undecoded in the block while the 24 loads are answered. A load of the line taken 0 to 3 cycles after the port takes that response is followed by a store to the line in the next cycle, and the load must not return the store's bytes. The load must be taken at exactly that cycle and the store before the last of the 24 loads completes, or the case was not reached. Held gets of 31 down to 0 other lines come before the line's get, so that the 32 trials place it on each of the 32 get entries, and every entry must be reached.

Back-pressure run
~~~~~~~~~~~~~~~~~

The back-pressure run stresses the two egress ports, host_cpl and net_cmd, where a change of the completion queue or the command arbiter would show. The checks of every run stay on throughout, so every load still gets one completion with the right data, every put follows store order and every command is answered. Valid and payload must also stay unchanged until the transfer. The run adds these cases and checks:

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Checked
   * - Toggling readys
     - 400 mixed requests, one a cycle (hits, misses with and without prefetch, partial stores to lines that are also loaded), with host_cpl_ready toggling, then net_cmd_ready, then both in phase and in antiphase. Each pass then offers 72 hits back to back with a whole-line store after every third.
     - With host_cpl_ready toggling, every ready edge at which two or more hits are owed is a transfer. A hit is owed from the seventh edge after it was taken. With host_cpl_ready high, every hit completes after 7 cycles.
   * - Commands held
     - net_cmd_ready low for 200 cycles behind 6 whole-line stores, three stores to one line and 16 misses, then released steady (first pass) or toggling (other passes).
     - No command is taken while ready is low, and host_req_ready falls with requests still waiting. From the first valid on, the first five ready edges each transfer, because the egress register and the 4-entry get queue are full. The three stores to one line give one to three puts in store order.
   * - Completions held
     - host_cpl_ready low for 200 cycles behind 40 mixed requests, then behind 40 hits, then released steady.
     - host_req_ready falls with requests still waiting and a completion is offered. After the hits, the first ready edges after the release each transfer, as many as the loads taken less four (see Choices where the interface is silent).
   * - Core reset with readys low
     - Stores, three misses and 12 hits held behind low readys until both ports offer a transfer. The core reset then asserts, and both readys rise inside it.
     - The reset checks of every run, now with completions and commands waiting, so that a valid that leaks out during the reset is taken and fails the run. The request held through the reset is taken in the first cycle that host_req_ready is 1.
   * - Full command egress at the drain's end
     - After the remap, 6 whole-line stores and 12 misses inside the drain, with net_cmd_ready high after the first reset and both readys toggling after the second.
     - host_req_ready is 0 near the drain's end, because four gets wait and the next miss holds the pipeline. net_cmd_valid rises at most 16 cycles after the 4,096 of the drain, and the first five ready edges from then on each transfer.
   * - Ring reset with readys low
     - The same held traffic, with ring_rst_n asserted alone and the readys raised while it is still low. A frame is sent during the reset and another in the first ring cycle after it.
     - Both ports keep their offers through the reset, and at least one completion and one command are taken while ring_rst_n is low. The frame during the reset is not taken. The core registers read back unchanged, and a write after the reset is applied.
   * - Reset in the cycle that the readys fall
     - Held traffic released for two cycles, then both readys fall in the cycle in which ring_rst_n or core_rst_n asserts.
     - The readys were 1 in the cycle before and 0 in the cycle of the reset, with a completion and a command offered. A ring reset leaves both offers in place. After the core reset, the drain and traffic follow as above.
   * - Early answers
     - At the end of the run, after the second core reset, two passes of 600 requests, one a cycle, with host_cpl_ready 1 in 70% of cycles and net_cmd_ready in 80%. The requests are hits, misses, loads of four lines in each window mode, and bursts of two to five stores to one of those lines, mostly whole-line stores that each close their own entry. Every response delay is drawn from 0 to 1 cycles in the first pass and from 0 to 8 in the second. A delay of 0 or 1 offers the response right after the transfer edge, the earliest that the network model can.
     - The checks of every run, so each put of a line still matches its stores in order and leaves only after the put before it was acknowledged. Delays spread evenly over 0 to d answer two commands in d + 1 at the edge after their transfer, and each pass must reach at least a quarter of that share. In the first pass at least 10 puts are answered at the next edge where the line's put before them was answered at the next edge too. The run prints the shortest time from such an acknowledgment to the line's next put.
   * - Stray answers
     - Eight trials after the early answers, each with net_cmd_ready low. A whole-line store and a miss queue a put and a get inside the block, the store first in even trials and the miss first in odd ones, and a second store to the put's line waits behind the put. The bench then answers every put tag and get tag that has no command outstanding, with the tag that net_cmd offers last. The real answers to both commands are held until the checks below.
     - In the first two trials RSP_DROPPED and PROTOCOL_ERR are read while both commands still wait. In the other six, net_cmd_ready rises at the edge that takes the offered command's stray answer or one to three cycles later, so that the command can transfer at the very next edge. In every trial both commands then transfer, only the first put of the line leaves, and both counters read as the model gives them, with every stray get answer dropped and every stray put acknowledgment counted as a protocol error. Once the held answers are sent, the loads complete with the remote line, the second put follows, and loads of both lines return what the model expects.

The interface requires scan_en at 0 in functional operation and gives no behaviour for any other value, so the run does not toggle it.

The port does not show which tag a waiting command has until it reaches net_cmd, so the stray answers cover every entry without a command outstanding. That includes the waiting put and get, whichever entries they took, and the second store's entry, which is live but not yet issued.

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

- A hit load may not show the bytes of a store taken after it. That freedom is used only when a get for the line was outstanding while the load was.
- An entry closed by timeout must put no earlier than the timeout and at most 24 cycles after it, a full line within 80 cycles and a threshold closing within 200. When many entries expire together their puts may queue, so the bench spaces such stores 6 cycles apart.
- The bench changes STORE_CTRL only while no entry is open, because an open entry may keep the timeout that was in force when it opened.
- The read of a descriptor after a core reset is checked only for its valid bit, and a size written above 4,194,304 must read back as written.
- A frame in the first ring cycle after a ring reset may come back taken or not. The ring master always completes a read that it has started, because reads of other registers come back not taken until it does.
- A transfer at the first edge after core_rst_n falls is allowed, and a load taken there gets no completion.
- Once the first put of a line is acknowledged, the line's second entry, whose timeout has passed, must put within 80 cycles.
- After a whole-line store to a cached line of an update-mode window, the next 12 requests, offered one per cycle, must be taken one per cycle, and the hits among them must complete after 7 cycles. "stpw specification", section Pipeline, lets host requests go ahead of the put's cache update for up to 15 cycles, so the update takes no cycle from them.
- A load over an issued and an open entry of its line must complete within 300 cycles while the older put stays unacknowledged, because no stall of the request pipeline waits for an acknowledgment.
- With eight streams and 32 trackers no stream loses its tracker, so every restarted stream must fetch each line of its prefetch depth once the host is idle.
- With host_cpl_ready toggling, the pipeline can make a completion every cycle and the port takes one every other cycle, so the completion path stays full. A hit that was taken seven or more edges ago has then either left or waits behind a completion that the block already offers. The bench therefore requires a transfer at every ready edge at which two such hits are owed.
- After a long hold of host_cpl_ready, at most four of the loads taken are still before the completion path, three in the ingress queue and one in S2. The rest wait as completions, so that many ready edges after the release must each transfer. A gap after them, while the next hit travels from S2 to the port, is allowed.
- Commands waiting at the end of the post-reset drain must leave within 16 cycles after its 4,096, the margin that the model gives the drain's end.
- A stray answer is never taken at the edge at which its command transfers, because the interface does not say whether the command counts as outstanding at that edge. The earliest transfer the bench allows is the next edge.

Gate-level checks
-----------------

Two checks run on the netlist of the flow's last layout database. The router writes the netlist without taps and fill, as for the equivalence check. The simulator runs it in four states with the ASAP7 cell models of the platform and the macro models in ``models/``, and every register and macro word starts unknown. The kit has models of the RVT cells only, so the LVT and SLVT cells of the netlist are mapped onto their RVT twins, which have the same function and pins. The cell models run without their specify blocks, whose delays and checks are all zero, so both runs are zero-delay simulations. Before either run, the check confirms that every cell type of the netlist has a model.

Scan shift
~~~~~~~~~~

The layout stitches the scan flops into 64 chains, from scan_in[i] to scan_out[i], each on a single clock. The chains are first stitched by location after global placement, and stitched again after the clock tree so that consecutive flops share a leaf of the tree wherever placement allows (flow/restitch.tcl). The chain file that the second stitching writes beside the clock-tree database gives each chain's clock and its flops in order. An SDFH flop has only the QN output, which the stitching connects straight to the next scan input. Every flop therefore inverts, and a chain with an odd number of flops leaves its pattern inverted while a chain with an even number does not.

The testbench holds test_mode and scan_en at 1 and both resets high. In test mode each reset port reaches the logic only through rst_early_q, a scan flop that takes its scan input while scan_en is 1, so the reset ports cannot disturb a shift. The testbench then shifts 1,024 pseudo-random bits into every chain at once. The core_clk chains are clocked by core_clk at the 5.0 ns shift period. The ring_clk chain is clocked by ring_clk at 6.0 ns, so that a flop on the wrong clock would shift a different number of times. Each bit is driven while its chain's clock is low, and scan_out is sampled a quarter period after each rising edge. For each chain the testbench finds the delay at which scan_out repeats scan_in over at least 256 bits, and whether it repeats it inverted.

.. list-table::
   :header-rows: 1

   * - Item
     - Pass criterion
   * - Chain file
     - 64 chains, each on core_clk or ring_clk, and every scan flop of the netlist on exactly one of them
   * - Length
     - The delay seen, in shifts, equals the chain's flop count
   * - Polarity
     - Inverted for an odd flop count, direct for an even one
   * - Unknown values
     - No X or Z at scan_out from the edge at which the chain is full

The check prints the length seen and expected, the polarity and the count of unknown samples for each chain.

A swap of two flops within one chain keeps its length and polarity, so it cannot be seen at the ports. The order of the flops along a chain is therefore not checked, and neither is the shift timing, which the shift-mode constraints cover.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench starts with every register unknown and applies both resets as "stpw interface", section "Resets", gives them. core_rst_n and ring_rst_n are low for 16 ring_clk cycles (about 90 core_clk cycles), with test_mode and scan_en at 0, both clocks at their functional periods, host_req_valid and net_rsp_valid at 0, host_cpl_ready and net_cmd_ready at 1, and every other input at 0. Both resets are then released together between clock edges, and the run goes on for 500 core_clk cycles, well past the 32-cycle tag sweep. The outputs are checked between edges in every cycle.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
     - Pass criterion
   * - host_req_ready, host_cpl_valid, net_cmd_valid, net_rsp_ready
     - In reset, from the third core_clk edge
     - 0
   * - host_req_ready, host_cpl_valid, net_cmd_valid, net_rsp_ready
     - Every core_clk cycle after the release
     - 0 or 1
   * - host_cpl_tag, host_cpl_status, host_cpl_data
     - While host_cpl_valid is 1
     - No X or Z
   * - net_cmd_put, net_cmd_node, net_cmd_addr, net_cmd_be, net_cmd_tag, net_cmd_data
     - While net_cmd_valid is 1
     - No X or Z
   * - ring_out_frame, ring_out_data
     - Every ring_clk cycle from the third ring_clk edge
     - No X or Z

The ring has no handshake. Outside frames it passes every word unchanged one ring_clk cycle later, so with ring_in_frame and ring_in_data at 0 both ring outputs must be known. The station's word selection is reset by the synchronized ring reset, which is low only from the second edge, so the ring outputs are checked from the third edge, like the core outputs. The specification fixes scan_out only in the RTL, where it is tied low. In the netlist each scan_out is the last flop of its chain, which need not be reset, so the check reports how many are unknown but does not judge them. It also reports the cycle at which host_req_ready rises after the release.

Running the checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make scan-shift``
     - The scan shift check
   * - ``make reset-x``
     - The reset check
   * - ``make test-gate-checks``
     - Both checks on the netlist as written, which must pass, and on the broken inputs below, which must fail

By default the checks read the routed ``5_route.odb`` and ``scan_chains.txt`` from the flow's results and work in ``build/gatesim``. You can give another database, chain file or folder with ``GATE_DATABASE``, ``GATE_CHAINS`` and ``GATE_DIR`` on the make command line. Each check prints its progress and a final PASS or FAIL line with its figures, and exits non-zero when the check fails, when a tool, file or model is missing, when the simulation crashes or runs past ``GATE_TIMEOUT`` seconds (600 by default), and when its output cannot be read. The netlist, file list and logs are left in ``GATE_DIR/scan_shift`` and ``GATE_DIR/reset_x``.

The tests of ``make test-gate-checks`` break a copy of the written netlist or of the run's settings.

.. list-table::
   :header-rows: 1

   * - Test
     - Broken input
     - Expected result
   * - scan_bypass
     - Flop 200 of chain 17 is taken off the chain, since flop 201 gets its scan input
     - FAIL, chain 17 is one flop shorter than the chain file says, with its polarity turned over; the test reads the length from the chain file
   * - scan_open
     - The scan input of flop 100 of chain 40 is open
     - FAIL, chain 40 shows no length and unknown values
   * - reset_output_x
     - The input of the output buffer of host_cpl_valid is open
     - FAIL, host_cpl_valid is X
   * - other_chains
     - The chain file names a flop that the netlist does not have
     - FAIL before the simulation
   * - missing_simulator, time_out, no_output
     - The simulator is missing, runs past a 2-second limit, or prints nothing
     - FAIL

Release 1.1
-----------

ECO 1 patched the bench and the reference model (eco/bench.patch), and since release 2.0 tb/ and model/ hold the patched files. The model keeps each counter's lowest and highest possible value, since an event near a clear can fall on either side of it seen from the ports, and a clear takes effect between the moment its frame is sent and the next frame that the station takes. Run test=ring then ends with the counter cases, which check against the model and against exact counts of their own:

- each counter cleared alone with data of all ones, zero or random, the other three unchanged, and a read after the clear giving 0 plus the later events
- an event's offset from the clear's frame swept over six cycles, for each counter, where exactly one offset must be counted neither by a read before the clear nor after it
- two clears of one counter back to back, and clears of the four counters in a row
- a read followed by a clear, whose frame comes back not taken until the read is answered, with the value from before the clear
- writes to 0x94 to 0x9B, 0xB0 to 0xB3, 0xD0 to 0xD3, 0x80 to 0x83 and two descriptors, which change no counter
- after a core reset, a clear of RSP_DROPPED inside the tag sweep with dropped responses across it, a clear of FAULT_COUNT inside the drain with faulting loads across it, and put and get answers in the drain all counted as dropped

The counter cases run in test=ring because sign-off takes twelve runs at most, and +test=counter_clear runs them alone. On the patched RTL (``signoff run signoff/stpw_eco1.toml --only lock,design,bench,coverage,mutants -j 4``) the 12 runs passed, line and branch coverage were 99.2% and 99.0%, and the mutants 29 of 30 and 20 of 20; the one drawn in the clear's decode was caught by test=ring, and the survivor is the held data gate's enable of 1.0 (number 10 in this draw). Nine mutants of the clear logic made by hand were caught too (the same-cycle event counted, a clear of two cycles, a read that clears, an address decoded wrongly or in part, no clear, a hold in place of the clear, and FAULT_COUNT counting its same-cycle event). They are not committed.

The tag sweep after a reset is reached only by releasing the reset about 0.6 ns before the station samples the clear's first word, which leaves the clear about three cycles inside the sweep. A STATUS read at the same timing shows the sweep in progress. A clear cannot land in the sweep of a descriptor write, since the ring handshake stays busy until that sweep ends. The model assumes that an event seen at the ports before a clear's frame is sent reaches its counter before the core takes the frame. A request held in the pipeline for longer than a frame, a FAULT_COUNT clear during a fence with traffic say, would break it, and no case does that.

Release 1.2
-----------

ECO 2 adds spare cells and changes no RTL, bench or model, so the bench, coverage and mutants of 1.2 are those of the patched 1.1 sources, and sign-off's bench check on signoff/stpw_eco2.toml runs them again. No spare is connected to the function: each input is held by its group's tie cell and each output is open, and the spare flops are clocked with D, SE and SI held at 0. The layout checks show that:

- eco2-equiv proves the 1.2 routed netlist equivalent to the patched RTL, and sign-off's equiv and rtl checks compare it with the patched synthesis and RTL
- eco2-scan-shift shifts through the 64 chains of 1.1 unchanged, and finds the 155 spare flops off them with scan enable on a TIELO net
- eco2-reset-x finds no control output unknown after reset
- the spare check (eco2-check-spares) finds every planned spare at its place and within the plan's distance of every 1.1 cell

No simulation drives a spare. A later ECO that connects spares is a functional change like ECO 1, with its own patch, bench run and equivalence check.

Release 2.0
-----------

Each mend of the RTL defects of 1.2 has a test of its own, written from the defect's report and the documents: fault_behind_entry, misses_among_hits, puts_among_hits, store_rate, refetch_after_store and stream_reserve (see the table of runs). Each was seen to fail on the 1.2 RTL with the sources of 1.1 (commit e371ac2), in exactly those six runs of sign-off's bench check: the faulting load completed after 317 cycles or never, a miss among hits after 308, the second put 409 cycles after its store, whole-line stores were taken at 0.333 per cycle, loads one and two cycles behind an invalidating store hit the old line, and reserve 63 let 3 prefetch gets out. On the mended RTL every run passes, and the workload prints FIGURE store_req_per_cycle 1 against the goal of 0.99. The update-mode store rate (0.50) and the rates with hits between the stores are printed by store_rate and not judged.

Release 2.1
-----------

The mends of release 2.1 have three tests of their own, written from the defect's report and the documents: update_store_rate, fault_fence and update_evictions (see the table of runs). On the RTL of 2.0 (commit fafbf33) update_store_rate read 0.146 requests per cycle for whole-line stores to cached lines, 0.500 for whole-line stores to fresh lines and 0.669 with hits between them, 0.961 for stores to 8 lines that close on their timeout, and 0.146 and 0.209 for part-line stores to cached lines without and with hits, and fault_fence's load outside the region completed 1,350 cycles after it was offered. update_evictions passes on both RTLs. On the RTL of 2.1 every stream reads 1.000, the load completes in 7 cycles, and the workload prints FIGURE update_store_req_per_cycle 1 against the goal of 0.99. These figures come from simulator runs of the bench (``make bench-run``). One instance of the cause was left in 2.1: a put whose line its stores found only in a live get still updated the line through S0 (see Release 2.2).

update_evictions aims at the races between a fill and an update that knows its way. A probe outside the project counted them in sign-off's run ``+test=latency,refetch_after_store,update_evictions +seed=3`` on the RTL of 2.1 (commit 34967a9): 42 cycles in which a fill waited with all four ways of its set kept, 34 fills steered off their first way (13 of them by a put slot or the update line register), 199 fills into a way that a store entry had recorded, 8 edges at which a fill and a store's mark of the same way met, 123 whole-line and 353 part-line slot updates, 6 merged lines dropped because the update line register was still full, and 73 updates through the pipeline. The bench itself does not see these events, so a later RTL change could stop reaching them without a failure. Copies of that RTL with one fault each (a recorded way never cleared by a fill, fills that ignore the put slots and the update line register, a fill that does not wait while every way is kept, and a fill and a mark at one edge that leave the way recorded) each failed that run with data mismatches.

The layout checks of 1.2 apply to the layout with its spares under their new names (spares-equiv, spares-scan-shift, spares-reset-x, spares-check-spares). CI also times the flow's final layout and the layout with its spares on extracted wires in both modes (check-slack, spares-check-slack) and fails on negative slack that signoff/pending does not list. tests/check_slack_test.sh gives it eight bad inputs, among them a routed hold miss that only a pending row of the estimate behind the clock tree names, which must still fail.

Release 2.2
-----------

Release 2.2 removes the last updates through S0, and its two tests were written from the defect's report and the documents: live_get_store_rate and live_get_puts (see the table of runs), now in sign-off's runs ``+test=ring_reset,stream_reserve,live_get_store_rate`` and ``+test=merge,puts_among_hits,live_get_puts``. On the RTL of 2.1 (commit f9b5b86) live_get_store_rate read 1.000 in every case in an invalidate-mode window, and in an update-mode window 0.667 and 0.627 for whole-line stores to 32 lines twice and once, 0.903 with hits after 24 whole-line stores, and 0.946 and 0.949 with hits after part-line stores, where the cycles lost fall among the hits once the puts leave on their timeout. live_get_puts lost one request cycle 17 cycles after the put in its first case. On the RTL of 2.2 every case of live_get_store_rate reads 1.000, and live_get_puts loses no cycle, its line is loaded back as a hit in 7 cycles with no get, and its waiting store's put leaves 16 cycles after the line's put, as on 2.1. These figures come from simulator runs of the bench (``make bench-run``).

Each new check was seen to fail on a copy of the bench or the RTL: the read-back check on an RTL copy that never installs a fill of a line with stores (the line was fetched again) and on one that installs the raw answer (a data mismatch on the read-back load), the check that the case was reached on a bench copy whose get is not held, the bound of the second case on a 2.1 copy in which no update goes ahead of a stuck host request (37 cycles), and the check that both puts leave on a copy that keeps 2.1's condition for an update's end at the grant, so the entry is never freed. The first case does not notice that last copy, and only the second case catches a stuck entry.

Release 2.3
-----------

The mend of release 2.3 has one test of its own, written from the defect's report and the documents: update_read_behind_hits (see the table of runs), in sign-off's run ``+test=merge,puts_among_hits,live_get_puts,update_read_behind_hits``. On the RTL of 2.2 (commit 40058e8) it failed in every bank with one to four part-line stores: k of the other bank's four puts and every later put stayed in their entries while the loads went on, and left 330 to 335 cycles after their stores, once the loads stopped. Its controls passed there, with every put of the invalidate-mode case 36 cycles after its store and 0 request cycles lost. On the RTL of 2.3 every put leaves 36 to 43 cycles after its store, and the loads lose 4, 4, 6 and 8 request cycles for one to four part-line updates (0.976 to 0.988 loads per cycle). A hit that waits a cycle in S2 costs two request cycles, because the request in S1 returns to S0. These figures come from simulator runs of the bench (``make bench-run``), with the package's BANKS at 4 and, in a scratch copy that is not committed, at 2, where the case behaves the same. On the RTL of 2.3 the twelve runs of sign-off's bench, ``+test=random`` at seeds 3 to 14 and ``+test=update_evictions`` at seeds 1, 2 and 4 to 7 passed in the simulator as well.

The put bound failed on the RTL of 2.2. The rate bound failed on a scratch copy of the 2.3 RTL that holds the bank for two more cycles after each slot read (6 cycles lost for one update, against 4 allowed). It is tight only for one update: for four the copy lost 10 against the 16 allowed. The bound of 60 cycles rests on the 36 cycles of the invalidate-mode control, which is a measured figure. The other bank's lines are not cached, so none of their puts owes an update. The RTL also asserts that no bank is held for slot reads for eight cycles in a row. None of the runs named in this section fired it, nor did the twelve runs of sign-off's bench in the closing run r62.

Not covered
-----------

The bench does not check scan, test_mode or the 64 scan ports, which stay at 0. A put acknowledgment for an entry that is live but not yet issued is tested only in the back-pressure run's stray answers, where the entry waits behind its line's earlier put. Counters are not run to their 32-bit wrap. Throughput with two banks is not measured, and the stream reserve of get entries kept free for demand misses is tested only at 32 and above, where it must hold every stream back. The drain's end is judged from the port release, so the few cycles of synchronizer delay at its end are not tested exactly.

An earlier coverage-instrumented run of the bench reported a host request twice. Run r41 traced it to the bench's driver, and the design was not at fault. The bench then set its inputs with nonblocking assignments in the always block that called the core monitor. The monitor is a class method, so Verilator did not see that it writes the driver's state, and with line coverage it split the block and evaluated the assignment of host_req_valid before the monitor call. After the last request of a burst was taken, valid therefore stayed high for one more cycle with the same payload, and the block took the request again. The monitor counted it again too, so the runs still passed (the latency run counted 18 requests for the 12 it offered). The build without coverage and the four-state simulation kept the written order. The bench has since set its inputs a quarter period after the edge, when the monitor has run, and in r41 it passed 600 coverage-instrumented runs (the ten tests at seeds 1 to 60). The monitor now fails a run in which host_req differs from the request that the driver offers or a request is taken twice, and the latency run ends with bursts of 1 to 4 hits, 0 to 3 cycles apart, whose requests must each be taken and completed once.

Mutants
-------

Sign-off draws mutants of the RTL and runs the bench on each. On the RTL of 2.0, ``signoff run signoff/stpw.toml --only mutants`` with its default draw found that the bench caught 29 of the 30 mutants of the whole design and 20 of the 20 of the control logic. The two that lose the mark of a taken get response (number 6 for get entry 9 alone, number 100 for every entry) fail ``+test=merge,puts_among_hits`` in the cases of ``+test=load_after_response``.

The RTL of 2.1 changes the draw. On 34967a9 with the bench of 0513e42 it caught 28 of 30 and 19 of 20. Number 29 inverts store entry 51's flag of a line found cached or fetched, so that the entry's put of a fresh line sends an update through S0. Entry 51 is allocated only when about 52 entries are live, so update_store_rate now also streams fresh lines with every command answered after 44 cycles, which reaches it: that stream reads 0.984 requests per cycle with the mutant against 1.000. Number 107 holds the store-entry term of the host-stuck condition at 0, which makes every host store count as stuck, so S0 takes an update at once ahead of a store that would move. update_behind_stores' first case sees the lost request cycle 2 cycles after the put with the mutant, against 17. Both figures come from the simulator on hand-made copies of each mutant, and from sign-off's mutated netlist in the bench's other simulator with the mutant selected. In the closing runs r57 (bench of 42dca3e) and r58 (f9b5b86) the draw caught 29 of 30 and 20 of 20, and survivor 9 alone was left.

The RTL of 2.2 removes the update path through S0, where numbers 29 and 107 of the 2.1 draw lay, and changes the draw again. On the RTL of ab867f0 with the bench of 76f135f, ``signoff run signoff/stpw.toml --only mutants`` caught 29 of 30 and 20 of 20, and survivor 9 alone was left (r59). The closing run r60 gave the same. On the RTL of 2.3 (5cf7262) with the bench of 04f9728 the draw caught 29 of 30 and 20 of 20 again, with survivor 9 left, in r61 and in the closing run r62. None of its mutants lies in the side-first flag's logic, so the draw does not test that logic, and update_read_behind_hits stands for it.

The survivor of the held command's data gate (number 10 in the draw of 2.0, number 9 in that of 2.1) holds cmd_valid_q at 1 in the enable of the held command's data gate, so that the held data register is also written when a put goes straight to a free egress register. A put is held only while the egress register is occupied, and the gate is then enabled with or without the mutant, so every held put leaves with its own data. The register is otherwise read only for a held get, whose net_cmd_data can then show a later put's data in place of an earlier one's. "stpw interface", Ports, gives the data of a get no meaning, so that difference is not a behaviour of the block. The term only saves the power of the write, so the mutant is equivalent and no test is written for it.

Equivalence
-----------

Sign-off's equiv and rtl checks compare the final routed netlist with the synthesized netlist and with the RTL. The project's own check, ``make equiv``, compares the flow's last netlist, the routed one, with the RTL in the equivalence checker, with scan_en and test_mode held at 0 and the scan outputs taken off both sides. On the routed netlist of r47 it ended EQUIVALENT (exit 0) in 27 s. The layouts of r42 to r45 split the port-fed clock gates into copies, behind which the checker paired no register, and the check then ended INCONCLUSIVE. Since the egress queues keep the ports off the gate enables, the layout adds no gate, and the routed netlist holds exactly the RTL's 221 clock gates.
