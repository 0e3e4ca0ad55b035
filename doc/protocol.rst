Protocol models
===============

The ordering and replay rules of the store buffer, get tracker and banks (see "stpw specification", section Ordering rules) are checked by two Murphi models in model/murphi. The message model treats each message between host, block and network as one atomic step, so it covers every order in which messages can meet. The pipeline model steps the request pipeline one clock edge at a time, with its tables, and covers the cycles in which a request reads state that another request writes. Both are explicit-state models checked with Rumur, so every reachable state at the chosen size is visited.

You run both models with ``make model``, which calls ``model/murphi/run.sh``. The script needs the Debian package rumur and a C compiler, runs outside CI, and takes about six minutes on 4 threads (5 min 45 s in the run below, builds included). It builds each model with the amended rules and expects every property to hold. It then builds each model once with each of the plan's original rules 1, 2 and 4, and once without each bypass that the pipeline model needed, and expects the known counterexample in each of these runs. A run that does not fail as expected, a run that passes when it should fail, and a time-out of 300 s all fail the script. Its last line gives the number of runs that passed and failed. The generated verifiers, their logs and the traces are written to build/murphi.

Message model
-------------

stpw_messages.m has the host, the block and the network as independent agents. The host sends stores and loads through one in-order request slot (S1) and takes completions from a completion queue of one entry. The block has the store buffer, the get tracker with its lists of waiting loads, and one cache set of two ways. The network holds one command or response for each store entry and each get entry, and answers them in any order. A remote memory is kept for each of two nodes.

The model also has a descriptor write over the ring that remaps the window to either node, with its fence and tag sweep, and one core reset with the sweep and the drain that follow it. The drain ends only when every message from before the reset has been answered and dropped. This stands for the network's longest response time, which the drain count must cover. The cache mode (invalidate or update) is chosen in the start state, so both modes are checked in one run.

Any message that arrives in a state that does not expect it stops the run: a put acknowledgment for an entry that is not issued, or a fill for a get entry that is not issued, outside the drain.

Pipeline model
--------------

stpw_pipeline.m has one rule for the clock edge. The host, the remote node and the ring are asynchronous rules that fill the input registers (S0, the response register and the ring request) between edges. At each edge the model computes every decision from the state before the edge and then updates all registers and tables at once. The edge rule chooses among put issue, get issue and no command, among fill victims, and among free store entries, so every arbitration and allocation order is covered.

The model has these stages and tables:

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - S0
     - Host ingress register
   * - S1
     - Store-buffer match, coalesce or allocate, get-tracker merged check, tag read
   * - S2
     - Tag compare, store-data read for a matched load, get join or allocation for a miss, invalidation write for a store hit
   * - S3
     - Data array read of the hit way
   * - Output
     - Bank output and merge, then the completion queue of one entry (S4 to S6 folded into one register)
   * - Store buffer
     - 2 entries (Free, Open, Issued, Acknowledged), store-data register file with a write one edge after S1
   * - Get tracker
     - 2 entries (Free, Allocated, Issued, Merged), waiting-load list, install settled or cancelled
   * - Tags and data
     - One set of 2 ways in one tag word, so every tag write meets every tag read of that edge

The model has only the stalls and bypasses that the rules state, plus those listed under Decisions. A tag write at the edge at which S1 reads the tags holds the request in S1 for one more cycle, and it reads the tags again. A fill is installed only at an edge with no other tag write, with S3 empty and with a victim way other than the way that a load in S2 hit.

Sizes
-----

Both models use the smallest sizes at which requests collide:

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
     - Why this size
   * - Lines
     - 2
     - 2
     - A second line lets a fill evict a line and lets a miss reuse a get entry
   * - Cache
     - 1 set, 2 ways
     - 1 set, 2 ways
     - Every fill and lookup meets in one set, and a fill can evict the way a lookup hit
   * - Data
     - 1 byte, 2 values
     - 1 byte, 2 values
     - Two values tell a stale byte from a current one
   * - Nodes
     - 2
     - 1
     - A remap must move to a different remote memory; the pipeline model does not remap
   * - Store entries
     - 2
     - 2
     - One issued and one open entry for one line
   * - Get entries
     - 2
     - 2
     - One entry is reused while another is live
   * - Load tags
     - 2
     - 3
     - The pipeline needs one completion to fill the queue while two loads wait on and reuse an entry
   * - Host operations
     - 3
     - 3
     - No counterexample needs more than three host requests
   * - Descriptor writes
     - 1
     - 1
     - One fence per run
   * - Core resets
     - 1
     - 0
     - Drain and discard are checked once, in the message model

Fields of free entries, empty stages and idle messages are undefined, so they do not multiply the states.

Properties
----------

Both models check these properties:

- Ownership: at most one live get entry for a line, at most two store entries and one open entry for a line, a line in at most one way, and every pending load held in exactly one place (a stage, a waiting list or the completion queue). The message model also checks that a line with an unmerged get is not cached.
- Data: a load returns the value of the last store to its line that the host sent before the load, or of a store that the host sent after it and before the completion. Once the system has drained, the remote holds the last stored value and every cached line equals the remote.
- Order: each put carries the sequence number of its last store, and the remote checks that puts to one line arrive in increasing order.
- Deadlock: a Rumur liveness property requires that a drained state (no request, entry, message, fence, sweep or drain) is reachable from every reachable state. A state with no enabled rule that is not drained is also an error. In the message model the environment may give up its reset at any time, and the drained state must be reached without a reset, so a reset cannot hide a deadlock.

Results
-------

These figures are from one run of ``model/murphi/run.sh`` on 4 threads, with other jobs sharing the machine. Times include the liveness proof, but not the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Outcome
     - States
     - Time
   * - messages
     - amended
     - all properties hold
     - 5,690,748
     - 144 s
   * - pipeline
     - amended
     - all properties hold
     - 1,508,178
     - 55 s
   * - messages_rule1
     - original rule 1
     - stale data in a load or in the drained cache
     - 845,438
     - 5 s
   * - messages_rule2
     - original rule 2
     - deadlock
     - 2,451
     - below 1 s
   * - messages_rule4
     - original rule 4
     - a waiting load is lost
     - 28,352
     - below 1 s
   * - pipeline_rule1
     - original rule 1
     - stale data in a load or in the drained cache
     - 91,445
     - below 1 s
   * - pipeline_rule2
     - original rule 2
     - no drained state reachable
     - 1,508,178
     - 59 s
   * - pipeline_rule4
     - original rule 4
     - a waiting load is lost
     - 200,339
     - 1 s
   * - pipeline_no_merge_bypass
     - amended, no merge bypass in S1
     - a load joins a merged get
     - 13,731
     - below 1 s
   * - pipeline_no_fill_wait
     - amended, fill merge not held for a store-data write
     - fill merge reads an undefined store-data word
     - 9,141
     - below 1 s
   * - pipeline_no_way_compare
     - amended, no S2 way compare, 4 host operations
     - a load returns another line's data, or the drained cache is stale
     - 3,394,571
     - 25 s

For a failing run the count is the number of states explored up to the error. The four threads race, so a failing run can stop at either symptom of the same counterexample, and its count changes from run to run.

Counterexamples
---------------

Each counterexample below is written as the events that a top-level testbench drives. Lines A and B map to one set of one window. Each is expected to pass with the amended rules, and the last step gives the failure under the original rule.

**Fence deadlock (original rule 2).** Both models find it.

1. Store to line A. Its entry E stays open (no close condition yet).
2. Write the window's descriptor over the ring.
3. Store (or load) to line A. It waits in S1 for the fence.
4. Acknowledge every put that leaves.

With the amended rule, E's put is issued, acknowledged and freed, the descriptor is applied, the sweep runs and the waiting store opens a new entry. With the original rule the waiting request holds E, E holds the fence, and host_req_ready never rises again.

Message model trace::

    Rule "host sends store", l: 0, v: 0 fired.
    Rule "S1 store allocates", e: 0 fired.
    Rule "host sends store", l: 0, v: 0 fired.
    Rule "descriptor write", n: 0 fired.
    Rule "no further core reset" fired.
    deadlock

**Two issued entries merged in the wrong order (original rule 1).**

1. Load to line A. It misses, and the network holds its get.
2. Store x to A. Close its entry E1 (timeout) so that its put leaves.
3. Store y to A. It opens entry E0, with a lower index than E1.
4. Acknowledge E1's put. E1 stays live, because the get for A is live.
5. Answer the get with the remote data from before E0's put.
6. Load to A after the fill is installed.

With the amended rule, E0's put leaves only after the fill, the fill lays E1 and then E0 over the line, and step 6 returns y. With the original rule E0's put leaves after step 4, the fill merges the two issued entries in index order (E0, then E1), the cache holds x while the remote holds y, and step 6 returns x. The pipeline model finds the same case when the fill arrives in the cycle in which E0's put is issued, and the first load returns x.

Message model trace::

    Rule "host sends load", l: 0, t: 1 fired.
    Rule "S1 load misses and allocates a get", g: 0 fired.
    Rule "host sends store", l: 0, v: 0 fired.
    Rule "S1 store allocates", e: 1 fired.
    Rule "host sends store", l: 0, v: 1 fired.
    Rule "put issued", e: 1 fired.
    Rule "S1 store allocates", e: 0 fired.
    Rule "remote applies put", e: 1 fired.
    Rule "put acknowledgment", e: 1 fired.
    Rule "put issued", e: 0 fired.
    ...
    Rule "fill response", g: 0 fired.
    Rule "fill installed", g: 0, w: 0 fired.
    invariant "drained cache matches the remote" failed

**Waiting load lost on reuse (original rule 4).**

1. Hold host_cpl_ready low.
2. Load P to line B and load Q to line A. Both miss, and their gets leave.
3. Answer A's get first, then B's. Q's completion fills the completion queue.
4. B's fill is installed over A's way while P still waits for the queue.
5. Load R to line A. It misses and allocates a get entry.
6. Raise host_cpl_ready.

With the amended rule B's entry stays live until P is handed to the completion queue, so R takes another entry and P, Q and R all complete. With the original rule B's entry is freed at the install, R reuses it, P's place in the waiting list is overwritten and P never completes. The message model finds the same case without back-pressure, because there the install and the answers to waiting loads are independent steps.

Pipeline model trace, with idle clock edges left out (line 1 is B, line 0 is A)::

    Rule "host presents load", l: 1, t: 0 fired.
    Rule "host presents load", l: 0, t: 2 fired.
    Rule "clock", c: 2, w: 0, a: 0 fired.
    Rule "clock", c: 3, w: 0, a: 0 fired.
    Rule "host presents load", l: 0, t: 1 fired.
    Rule "remote answers get", g: 0 fired.
    Rule "remote answers get", g: 1 fired.
    Rule "network presents fill", g: 1 fired.
    Rule "clock", c: 4, w: 0, a: 0 fired.
    Rule "network presents fill", g: 0 fired.
    Rule "clock", c: 4, w: 0, a: 0 fired.
    ...
    invariant "every pending load is owned exactly once" failed

The three checks that remove a bypass or compare give three more cases for the testbench:

- A load to line A leaves S1 in the cycle in which A's fill is merged, and then joins the merged entry. Drive a load to A one cycle before the get response for A.
- A fill for line A is merged at the edge at which a store to A writes the store data of a newly allocated entry. Drive the get response for A one cycle after a store to A that opens an entry.
- A fill evicts the way that a load in S2 hit, and the load reads the new line's data. Drive a load hit to A, and the response for a miss to B in the same set two cycles later.

Decisions
---------

The rules leave these points open. The models follow them, and the specification and the RTL must state and follow them too:

1. A request is ordered when it leaves S1. Its store-buffer match, coalescing or allocation, and its cancel of a merged install, take effect only at that edge.
2. A repeated lookup stays in S1 and reads the tags again in the next cycle. Its store-buffer action is taken only when it leaves S1, so a repeat never applies a store twice or after a younger store.
3. A load may return the data of a store that the host sent after the load, as long as the store was taken before the completion. A fill is merged with every pending entry of its line, including those younger than the loads it answers.
4. The S1 check against merged get entries treats a fill that is being merged in the same cycle as merged. A load then waits in S1, and a store cancels the install. Without this bypass a load joins a get whose fill has already been merged (pipeline_no_merge_bypass).
5. A fill is not merged at an edge at which a store-data write to an entry of its line is pending. The response waits in its register for that cycle. Without this, the merge reads an undefined word (pipeline_no_fill_wait).
6. A tag word takes one write per cycle. The sweep comes first, then a store's invalidation, then a fill install, which waits.
7. A fill install waits while S3 reads the data array, and never takes the way that a load in S2 hit. Without the S2 compare a load returns another line's data (pipeline_no_way_compare).
8. A descriptor write is applied only after the requests that left S1 before the fence have passed S3. A load that missed in S2 would otherwise allocate its get under the new mapping.
9. When the completion queue is full, the output register holds and the pipeline behind it stalls. Waiting loads are answered one per cycle when the pipeline does not write the completion queue. A waiting load that has been kept out for four cycles stops the pipeline from starting completions until it is answered, so waiting loads are answered while the host sends hits every cycle.
10. After a core reset the host must treat a line with a store in flight as unknown until it stores to it again. The drain must outlast every command from before the reset, including the moment a put is written at the remote, so the network's longest response time covers the put's effect and its answer.

What the models leave out
-------------------------

- Prefetch streams and their trackers, and more than one window. With one window, rule 6 on fills across a tag sweep is never exercised, because the fence waits for every get of the window.
- More than one bank, set or byte. Byte enables and partial merges are not modelled, and the store-data read port arbiter is left out. Loads and fills read it without contention, except for the write collision of decision 5.
- Update mode in the pipeline model. The message model checks update writes as separate steps, but not their slot in the pipeline or the fill's compare with pending update writes.
- The core reset in the pipeline model, the ring handshake, reset timing (rule 10), and error responses (net_rsp_err).
- Responses outside the drain that name no live entry. The models treat them as errors and show that the amended rules never produce them, but they do not drive them from a faulty network.
- Entry close conditions (full line, timeout, threshold). Any open entry may close at any edge.
- The 32-cycle sweep, which is one step in the message model and one edge in the pipeline model, and the 4,096-cycle drain, which is replaced by the condition that every old message has been answered.
