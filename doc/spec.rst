stpw specification
==================

stpw is the store-to-put window cache of the network adapter. It sits beside the adapter's PCIe Gen5 x16 controller and turns host stores to a mapped window into remote puts and host loads into gets. A load is answered from a 32 KiB cache of remote lines when its line is present. The block is one level, implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), with about 82,000 cell instances and 35 SRAM macros.

The behaviour at the ports and registers, including the outcome wherever two requests meet, is specified in "stpw interface". This document gives the design behind that behaviour and does not repeat the interface's tables.

Operation
---------

The block serves one 32 GiB region of host addresses, cut into 128 windows of 256 MiB. You map a window by writing its descriptor over the register ring. A descriptor gives the remote node, the remote base address, the window size in lines, a prefetch depth and the cache mode (update or invalidate).

A store is matched against the pending-store buffer one cycle after it is taken. It joins the open entry for its line or opens a new one, and its bytes are written into the entry under its byte enables. The entry later leaves as one put that carries every byte stored into it, and it keeps those bytes until the put is acknowledged.

A load looks up the tags of its bank. On a hit the line is read from the data array, the bytes of any pending store entry for that line are laid over it, and the completion leaves 7 cycles after the request. On a miss the get tracker sends a get for the whole line at once, without waiting for pending stores. The returning line is merged with the pending-store bytes, installed in the cache and returned to every load that waits for it. Stream trackers fetch the lines that follow a miss before they are asked for.

Puts and gets leave through one command port, and the network may answer them in any order. Faults, dropped responses and errors are counted in registers that you can read over the ring.

Sizing parameter
----------------

The cache is split into ``BANKS`` banks, interleaved by set. The data array of a bank takes one access per cycle, which is a load read, a fill write or the write of a store update. The value is 4. The value 2 is accepted if the first synthesis does not fit one sign-off level. A trial synthesis of the RTL gave 91,170 cells, below the 110,000 that one sign-off level holds, and BANKS stays 4. The value 3 is excluded, because the 128 sets, 16 data macros and 8 tag macros do not divide evenly into three banks, and the bank number would no longer be a field of the address.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Bank select
     - Sets per bank
     - Data macros per bank
     - Tag macros per bank
     - Sustained fills per cycle
   * - 4
     - [7:6]
     - 32
     - 4
     - 2
     - 1
   * - 2
     - [6]
     - 64
     - 8
     - 4
     - at least 0.5

The rest of this document describes the design with four banks.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Storage
   * - stpw_host_if
     - Host ingress and egress registers, completion queue and its arbiter
     - Flops
   * - stpw_req_pipe
     - Request pipeline, region and window checks, bank dispatch, stalls
     - Flops
   * - stpw_window_table
     - 128 descriptors, region base, stream and store settings
     - 2 x fakeram7_128x64, valid bits in flops
   * - stpw_cache_bank (one per bank)
     - Tag read and compare, victim choice, data read, fill install, update write
     - 2 x fakeregfile_32x46, 4 x fakeram7_64x256
   * - stpw_store_buffer
     - 64-entry address match and allocation, coalescing, closing, put issue, acknowledgment
     - Line, node and remote address in flops, 9 x fakeregfile_64x64
   * - stpw_get_tracker
     - 32 get entries, waiting loads, 4-entry get queue, fill routing
     - Flops
   * - stpw_prefetch
     - 32 sequential stream trackers, assigned to windows
     - Flops
   * - stpw_rsp_merge
     - Merge of pending-store bytes over cache data or fill data, arbiter of the store-data read port, four put slots and the update line register of their cache updates
     - Flops
   * - stpw_net_if
     - Network ingress registers and 3-slot response queue, egress registers and one held command, command arbiter for puts and gets, post-reset drain counter
     - Flops
   * - stpw_ring_station
     - Ring pass-through, frame decode, register handshake to the core (ring_clk domain)
     - Flops
   * - Wrappers
     - SRAMs, register files, clock gate, synchronizer, reset synchronizer
     -

Each store entry keeps its line, remote node and remote address in flops, which makes the store buffer the largest unit. In a trial synthesis of the RTL it held 9,663 of the 25,834 registers, in 91,170 cells with BANKS = 4.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Organisation
   * - Window table
     - fakeram7_128x64
     - 2
     - One word per window. One macro holds the remote base, the other the node, size, prefetch depth and mode. The valid bits are flops.
   * - Cache data
     - fakeram7_64x256
     - 16
     - Four per bank in two pairs. One pair holds ways 0 and 1, the other ways 2 and 3, with bytes 0 to 31 of the line in one macro and bytes 32 to 63 in the other. The word address is way bit 0 followed by host address bits [12:8].
   * - Cache tags
     - fakeregfile_32x46
     - 8
     - Two per bank, one for ways 0 and 1 and one for ways 2 and 3. A word holds two ways of 23 bits (valid bit and tag [34:13]) at word address [12:8]. The write mask changes one way.
   * - Store data
     - fakeregfile_64x64
     - 8
     - One word per store entry. Macro k holds bytes 8k to 8k+7 of the line and is written with the store's byte enables as the mask.
   * - Store byte enables
     - fakeregfile_64x64
     - 1
     - One word per store entry, one bit per byte.

.. list-table::
   :header-rows: 1

   * - Host address bits
     - Use
   * - [63:35]
     - Compared with REGION_BASE
   * - [34:0]
     - Offset in the region
   * - [34:28]
     - Window
   * - [34:13]
     - Tag
   * - [12:6]
     - Set
   * - [7:6]
     - Bank
   * - [5:0]
     - Byte in the line, ignored

Because the tag includes the window bits, lines of different windows never share a tag. The cache has 128 sets of 4 ways of 64-byte lines.

The data macros have no write mask, and any partial write of a cached line is therefore a read-merge-write in its bank. The tags sit in two-port register files so that a fill can write one way through the mask while the read port keeps serving lookups. A single-port tag array without a mask would turn each fill into a tag read-modify-write.

The store byte-enable word of an entry is written whole by the store that allocates the entry, and a store that coalesces sets only its own bits through the mask.

Each macro is instantiated in a wrapper, and the project supplies a behavioural model of each macro. The register-file models return unknown data when a read and a write meet on one word at one edge, because the macro does not define that result.

Pipeline
--------

A request moves through seven stages. In the table, edge n is the edge at which the request is taken on host_req.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register loaded at edge
     - Work
   * - S0
     - n
     - Host ingress register, choice of the request for S0, region and valid checks, store-buffer match, a store's new entry, tag read address and window table read
   * - S1
     - n + 1
     - Tag and window table outputs, compare of the four ways, size check against the descriptor, coalescing or the new entry kept, get-tracker match, a store's bytes written into its entry at the end of S1
   * - S2
     - n + 2
     - Registered hit and size fault, data macro address and enable for the hit pair, store-data read for a matched load, get join or allocation for a miss
   * - S3
     - n + 3
     - Data macro output, a store's invalidation written, node and remote address into a new store entry or get
   * - S4
     - n + 4
     - Bank output register, bank select and pending-store merge in stpw_rsp_merge
   * - S5
     - n + 5
     - Merged completion, pushed to the completion queue
   * - S6
     - n + 6
     - Host egress register

The tags are read at edge n + 1 with the address formed in S0. S1 compares the four ways straight from the tag outputs, and the hit of each way is registered at edge n + 2. S2 forms the data macro address from these registers, and the data is read at edge n + 3. The read goes to the macros while S2 holds a hit that no fill can be waiting on and whose bank's held write does not go first, before the completion credit and the store-data grant are known. A load that then stays in S2 reads the line again in the next cycle. The egress register drives host_cpl_valid from edge n + 6, and with host_cpl_ready high the completion is taken at edge n + 7. This meets the 7-cycle load-hit limit with no cycle to spare, because the tag read and the data read must run in series. A stage added anywhere on the hit path breaks the limit.

S0 takes a replay first, then the host request, and a prefetch only in a cycle with neither. Cache updates of puts never enter the pipeline (see Stores).

The pipeline is in order. Only S0 and S2 hold a request, and S6 holds a completion until the host takes it. S1 never holds. A request there moves on to S2 or returns to S0 and reads the tags again, and the request behind it stays in S0, so the order is kept. host_req_ready falls when the 3-slot ingress queue, which holds the host requests in S0 and S1, is full.

.. list-table::
   :header-rows: 1

   * - Stage
     - The request waits while
     - Until
   * - S0
     - it is a host or prefetch request to a window that a descriptor write fences
     - the write is applied and the tag sweep ends
   * - S0
     - a fenced window has no live entry left and the fence waits for S1 and S2 to empty
     - the write is applied and the tag sweep ends
   * - S0
     - it is a store and no store entry is free, even if it would coalesce
     - an entry is freed
   * - S0
     - a tag sweep runs, or a ring access uses the window table
     - the sweep or the access ends
   * - S2
     - it is a matched load that lost the store-data read port, or a store to its line is in S1
     - it wins the port
   * - S2
     - it is a load and the completion queue, the 32-slot table of waiting loads, or (unless it joins a live get entry) the get entries or the 4-entry get queue have no room
     - there is room for any outcome of the load
   * - S2
     - it is a load and a load waiting on a fill is starved of the completion queue (see Load misses and fills)
     - the waiting load is pushed
   * - S2
     - it is a load, and its bank's held write or a put slot's read of the bank goes first in this cycle (see Bank writes)
     - the next cycle

.. list-table::
   :header-rows: 1

   * - Stage
     - The request returns to S0 when
   * - S1
     - S2 holds or replays
   * - S1
     - its tag read met a tag write to the same word, a fill waits to install in its set, a fill of its set waits in the bank's write register, or an invalidation of its set is written at the end of this cycle or the next
   * - S2
     - it is a load whose get entry has had its response taken at net_rsp, or has been merged or freed, since S1 matched it (a replay)

A load leaves S2 only when it has room for whichever outcome it gets, so a hit also waits while the get queue is full. A request that faults takes no store-entry or get-entry match into S2, so a faulting load reads no store data and never joins or replays on a get. A request that waits in S0 or returns to S0 has not used the data port of its bank. Fills, update writes and put issue go on meanwhile.

Stores
------

In S0 the store's line address is compared with the 64 store entries, and every host store takes the free entry that the store buffer keeps ready. In S1 the store coalesces into the open entry for its line if S0 found one and gives the new entry back, or keeps the new entry. A store to the same line in the next cycle then finds the entry. The store writes its bytes into the store-data register files at the end of S1. A new entry takes the window's remote node and remote line address from the descriptor in S3, and a later descriptor write does not change them.

The window valid bit and the region base are flops and are checked in S0. A store that fails this check gives its new entry back in S1 and writes no bytes. The size check needs the descriptor from the window table and is made in S2. A store that fails it has already written its bytes, and it gives back the entry it allocated, whose bytes are then never read. No other store's bytes are lost with that entry, because all stores to that line fail the same check.

An entry is open from allocation until its put is issued. It is marked for issue when any of these holds:

- each of its eight 8-byte chunks has been written whole by one store (bytes that several stores fill together do not count),
- it has been open for STORE_CTRL.timeout cycles,
- the number of open entries not yet marked exceeds STORE_CTRL.threshold (the oldest is marked first),
- a descriptor write fences its window.

A store may still coalesce into an entry that is marked but not yet claimed for issue. Put issue claims a marked entry, reads its data and byte enables through the store-data read port into one of four put slots in stpw_rsp_merge, and hands the put to the command arbiter in stpw_net_if, which alternates puts and gets. The slots are filled and emptied in turn. The grant takes the entry's node, address and line into a free slot, and the data follow one cycle later. A grant needs a free slot, and the put that the command arbiter takes in the same cycle frees one, so a put can leave every cycle. While net_cmd_ready stays low, the slots fill and put issue stops. The entry keeps its bytes until it is freed (rule 3).

In an invalidate-mode window, a store that hits the cache clears the valid bit of its way through the tag write mask, one cycle after S2. The next load of the line misses and fetches it again.

In an update-mode window the cache is updated once for each put, not for each store. Each store marks its entry from S3 with the way in which its lookup hit, if it hit. The last store's hit decides the way, and a fill that writes that way clears it. At the grant the put takes one of two paths:

- The way is not known. The put owes no update, because the cache either holds the entry's bytes already or does not hold the line. A line that the stores found in a live get, or that a get fetches while the entry is live, is installed with the entry's bytes laid over it, or its install is cancelled, since the entry stays live until the get has ended (rule 3). A get issued after the acknowledgment reads the put.
- The way is known. The put's slot updates the line beside the pipeline. For a part line the slot reads the way in a cycle in which the bank's held write does not go first and either S2 may not read the bank or a slot's read of it goes first (see Bank writes). Two cycles later it lays the put's bytes over the line read. A whole line needs no read. The result goes into the update line register of stpw_rsp_merge, which waits for the write line, and the slot is then free. If that register is still full, the slot reads the line again. A fill that takes the way at the edge of the grant has evicted the line, and the put owes no update.

Each write register records the store entry of the update that it holds (see Bank writes). The entry is not freed until the macros have taken the update. A load that reads the line before then still lays the put's bytes over the old line, because the entry is live.

Load misses and fills
---------------------

A load that misses in S2 joins the live get entry for its line that S1 found, or allocates a free one. The miss also chooses the victim way from the tags in S2, the first invalid way or else the bank's next way in round-robin order, and the get entry keeps it until the install. A new entry takes the remote node and line address from the descriptor in S3, and its get for the whole line waits in the 4-entry get queue for the command arbiter. During the drain after a core reset the arbiter takes no command, so once four gets wait, a load that misses a further line holds S2 until the drain ends. The entry records the tags of the loads that wait on it.

.. list-table::
   :header-rows: 1

   * - Get entry state
     - Meaning
   * - Free
     - Available for allocation
   * - Allocated
     - Get not yet sent
   * - Issued
     - Get sent, response not yet merged
   * - Merged
     - Response merged with the pending-store bytes, install and answers under way

Each entry also has a flag that is set at the edge at which net_rsp takes its get response and cleared at allocation. From that edge on the entry takes no more loads (rule 4), while the response may still wait in the queue.

Responses wait in the 3-slot response queue of stpw_net_if and are served one at a time in arrival order. When the queue is full, net_rsp_ready falls. When a get response is served, stpw_rsp_merge lays the bytes of the pending store entries for the line over it, the issued entry first and the open one above it. The merged line is installed in its bank and goes to the completion queue once for each waiting load, one load in each cycle in which S5 pushes no completion and the queue has room. A waiting load that has been kept out for four cycles is starved. S2 then starts no completion until the load is pushed, and the completions already in S3 to S5 leave within three cycles. While host_cpl_ready stays high, each waiting load is therefore pushed within eight cycles of the one before it, whatever the host sends. A response with net_rsp_err set is not installed, and its waiting loads complete with the error status.

A fill writes the way chosen at the miss and reads no tags. It takes another way only if a lookup in S2 hit that way or an update will write it, and it waits while all four ways of its set are kept so. A line is still never held in two ways, because its get entry stays live until the install is settled, and a lookup that could miss the line meanwhile returns to S0 or replays (rules 4 and 5). All banks share one write line, and the update line register of the put slots takes it only in a cycle in which no fill wants it. Which of them takes the line depends on who wants it, not on whether the bank's register can take it in that cycle, so the choice stays off the timing of S2. It also waits during a tag sweep, while an invalidation is written to its bank, and for one cycle at most while its bank's write register holds a line that a hit in S2 keeps there. There is no fill queue per bank. A fill that waits holds the response queue, and the responses behind it wait in their slots.

Bank writes
~~~~~~~~~~~

The write line runs from stpw_rsp_merge to a write register in each bank at its channel mouth. A fill or an update loads the register of its bank with the line, the word address and the enables of the macro pair, and the macros are written from the register. Their write pins therefore see only the wire from the register, and the decision to load it depends on no compare made in the same cycle.

A hit read goes to the macros ahead of the held write, so a write in a cycle without a hit costs a hit no latency. A put slot's read of a part line's way counts as a hit read here, and while a slot waits to read a bank, that bank's register takes a new line only when it is empty or its write goes first. A write that a hit has kept back goes first in the next cycle. The bank sets its write-first flag at that edge, the macros take no read in that cycle, and a load in S2 that may read the bank waits one cycle. No write therefore waits behind more than one hit. In the same way, a slot's read that a hit in S2 has kept back goes first from the next cycle. The bank sets its side-first flag at that edge and clears it at the edge after a slot reads it, and while the flag is set, S2 takes no hit read of the bank and a load in S2 that may read it waits. No slot therefore waits behind more than one hit, and a load waits behind each slot read of its bank. The register takes a new line when it is empty, when no request in S2 hits the bank and could read it, or when its write goes first, because then the held write leaves at the same edge. It is closed to a new line for one cycle at most, so a waiting fill loads it within two cycles. A fill writes its tag at the edge at which it loads the register, one or more cycles before its data reaches the macros. A lookup of that set in S1 therefore returns to S0 while the fill waits in the register, so that no hit reads the macros before the data is there. An update changes no tag. It counts as done only when the macros take it, and until then its store entry stays live and every load lays the entry's bytes over the old line.

The store-data and byte-enable register files are read together, at one entry per cycle, and that read is shared by load merges, fill merges and put issue. Its arbiter is in stpw_rsp_merge. The put slots' updates use the bytes that the slot read at put issue. A load or fill reads the port only when its line has a pending store entry. A matched load that loses the port waits in S2. When more than one kind of reader waits, the grant rotates between loads, fills and puts, and each waiting kind is served at least once in three cycles. A store writes its entry at the end of S1. No read for a load or fill is granted while a store to its line is in S1, and put issue skips an entry that a store in S1, S2 or S3 targets, since S3 still writes the entry's node and address or marks its way, because the register file's output is undefined when a read and a write meet. The rotation keeps a loop that rewrites and rereads the same lines from starving the puts and fills of those lines.

Prefetch streams
----------------

Each of the 32 stream trackers follows one window at a time. A load miss that allocates a get starts its window's stream again at the next line, if STREAM_CTRL enables prefetch and the window's prefetch depth is not zero. It takes the window's tracker, or a free one, or else the next tracker in round-robin order. Hits and prefetches do not restart a stream. A stream then issues gets for the following lines, up to the prefetch depth, and skips a line that hits or already has a live get. One prefetch is in flight at a time, and it enters S0 only in a cycle that has no replay or host request.

A stream allocates a get entry only while more entries are free than STREAM_CTRL reserves for demand misses (8 after reset). The reserve is then still free after the allocation. Otherwise the stream tries the same line again later. A stream stops at the last line of its window, because its request past the window's size faults in S2 and ends the stream, so it issues no get past the window's size. No prefetch is issued during the drain after a core reset.

Ordering rules
--------------

The store buffer, get tracker and banks follow these rules. Each rule is followed by its reason.

1. A line has at most two store entries, at most one of them issued and at most one open. A store to a line whose only entry is issued opens a second entry, and that entry's put is issued only after the older entry has been freed. Loads and fills merge the older entry first and the newer one over it. A store therefore never waits a network round trip for an earlier put, and a line has one issued entry at most, so the merge order always follows store order.

2. A store that coalesces wins over put issue. Put issue claims a marked entry only while no store in S1 or S2 targets it, and from the claim on no store in S0 matches it. A store that matched the entry before the claim still writes it at the end of S1, and the put waits for that write. Because S1 never holds and a request that waits in S0 holds no entry, no waiting request holds back an entry. The put must carry all bytes coalesced into it, and a descriptor fence must be able to issue the put of every entry of its window.

3. A store entry is freed when its put has been acknowledged, its cache update has been written (update mode) and no get for its line is live. A get may have read the remote line before the put reached it, so its fill and the loads it answers must still be merged with the entry's bytes.

4. A get entry is live from allocation until its install is settled (installed or cancelled) and every load waiting on it has been handed to the completion queue. Once net_rsp has taken the get's response, no load joins the entry. A load that matched it in S1 and finds its response taken in S2 returns to S0 as a replay and looks up again, until the entry is no longer live. A store in S2 that matches an entry that is merged but not yet installed cancels the install. The get is no longer outstanding once its response is taken ("stpw interface", section Outcomes where requests meet), and a load taken after that must not see a later store, which the fill would lay over the line for every load that joined. The merged line lacks the stores taken after the merge, so a later load must see such a store through a fresh lookup, and the line must not be installed without it.

5. A fill never takes the way that a lookup in S2 hit or that a pending update will write, including an update held in the bank's write register, owed by a put slot or waiting in the update line register, and it waits while all four ways of its set are kept. A request whose tag read falls on the same edge as a tag write to the same word, that is in S1 while a fill waits to install in its set, or whose set has a fill in the bank's write register, returns to S0 and reads the tags again. A lookup must read the data of the line whose tag it matched, and the register file's output is undefined when a read and a write meet on one word.

6. A fill whose get was issued before a tag sweep is returned to its waiting loads but not installed. A stream stops at its window's size, and a descriptor write stops the window's streams before it waits for the window's gets (see Descriptor writes). A line fetched under an old mapping, or from outside its window, must never enter the cache.

7. Puts and gets may be answered in any order. A response whose tag names no live entry of its kind is dropped and counted in RSP_DROPPED. A put acknowledgment for an entry that has no put outstanding is dropped and counted in PROTOCOL_ERR. The network is free to reorder, and a stray response, such as one from before a reset, must change no state.

Three further rules came out of the protocol models, and the RTL meets them as follows. A load joins a get entry in S2 only while the entry is live and net_rsp has not taken its response. A load that joins at the edge at which the response is taken was taken from the host at least three edges earlier, so the get was outstanding while it waited and it may see later stores. Every joined load is answered with every store taken before it, because the fill looks up the store entries and its waiting loads only after the merge, and a store in S2 that matches the entry at or after the merge cancels the install. No store-data read for a load or fill is granted while a store to its line is in S1 and about to write. A request that returns to S0 reads the tags again, and a store writes its bytes only at the edge at which it leaves S1, so a replay never applies a store twice or after a younger store.

A load can return the bytes of a store that the host sent after the load, as long as that store was taken before the load's completion and the load joined the get before its response was taken. "stpw interface" (section Outcomes where requests meet) allows this while the get is outstanding.

The message model and the pipeline model check these rules at the smallest sizes at which requests collide. "Protocol models" gives what each model covers and what it leaves out. The pipeline model steps the pipeline as first specified, with requests that wait in S1, and not the replays and the S0 match of the RTL.

Descriptor writes
-----------------

A descriptor write is a fence for its window. It runs in these steps:

1. The ring write reaches the core and STATUS shows the fence. Later frames come back not taken, because the ring handshake stays busy.
2. The window's stream trackers are cleared, and no new stream starts in the window until the write is applied. A prefetch already chosen for issue may still be issued after the write, under the new mapping.
3. The window's open store entries are marked for issue. New host and prefetch requests to the window wait in S0. A host request that fails the region check is in no window and does not wait. Replays still pass, because a replay was taken before the fence began.
4. Once no store entry and no get entry of the window is live, no request leaves S0. When S1 and S2 are empty, no invalidation is pending and the window still has no live entry, both halves of the descriptor and its valid bit are written at the edge at which the sweep starts, in a cycle in which no request reads the window table. A load that missed before the fence has therefore allocated its get under the old mapping, and the fence waits for that get. If an entry of the window became live meanwhile, the fence goes back to waiting for the window's entries.
5. All tags of all banks are invalidated by a 32-cycle sweep, during which no request leaves S0 and no fill is installed. Requests that waited then continue under the new mapping.

Requests to other windows keep moving until a request to the fenced window reaches S0. That request holds the requests behind it until step 5 ends. A request that waits in S0 for the fence holds no store entry and does not block put issue (rule 2), so the window's entries can drain.

Resets
------

The two reset domains are independent. Each reset port asserts asynchronously at a reset synchronizer, which releases on its own clock. The synchronizer output is registered twice, and the reset seen by the logic therefore asserts and releases at clock edges, where both edges are timed. In the core domain the first of the two registers (the early reset) forces the ready and valid outputs of the four core ports low. They fall one cycle before the internal reset asserts, so no port takes a transfer at an edge at which the logic behind it is in reset.

Core reset
~~~~~~~~~~

A core reset clears the store buffer, get tracker and stream trackers, the window valid bits, the region base, the stream and store settings and the counters. Loads in the block get no completion, and store entries are discarded whether or not their puts have left. The descriptor macros keep their contents, but every window is invalid until its descriptor is written again.

After the internal reset releases, a 32-cycle sweep invalidates every tag, and host_req_ready stays low until the sweep ends. A request in the first cycle that host_req_ready is high is served normally. From the release, for 4,096 cycles (the network's longest response time, from "stpw interface", section Network commands and responses), net_cmd_valid stays low and every response is accepted, dropped and counted, because it may answer a command issued before the reset. The drain counter is loaded by reset to keep its state known. Loads that miss during the drain allocate get entries whose gets wait in the get queue for the drain to end. The get queue holds four gets, so a further miss holds S2 until the drain ends. No prefetch is issued during the drain.

The ring station takes no new frame while the core is in reset, because the core holds its armed signal low (see Clock domain crossing). A read answer that it already holds is still handed out, with the value read before the reset. A ring write that the core has not taken when the core reset asserts is lost.

Ring reset
~~~~~~~~~~

A ring reset leaves the core running with its registers and descriptors. Ring words keep flowing, because the pass-through registers have no reset. A frame whose last two words arrive after ring_rst_n falls may still be taken, and its write is then applied. A frame that the reset meets earlier is dropped and comes back not taken. The register handshake restarts cleanly from a reset of either side, as described under Clock domain crossing. The first frame after ring_rst_n rises is served once the synchronized reset has settled.

Test mode
~~~~~~~~~

With test_mode high, each reset synchronizer is bypassed so that the tester drives reset from the port. The two registered stages stay in the path.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - core_clk
     - 709 ps
     - 5.0 ns
     - All logic except the ring station's ring side
   * - ring_clk
     - 4.0 ns
     - 5.0 ns
     - Ring station, asynchronous to core_clk

There are two modes, functional and scan shift, with one constraint file each. In scan shift, test_mode and scan_en are held high by case analysis and both clocks run at 200 MHz on their ports. The clocks are asynchronous in both modes. Uncertainty is 25 ps for setup and 8 ps for hold on both clocks. Setup is checked at SS, and hold at SS and FF, with 5% on-chip variation.

Clock domain crossing
~~~~~~~~~~~~~~~~~~~~~

Register accesses cross between the ring and core domains by a four-phase request and acknowledge handshake. The ring side holds the address, data and direction stable and raises a request. The core samples the request through a two-flop synchronizer, takes the payload, and raises an acknowledgment that returns the same way, carrying the read value for a read. Only the request and acknowledgment are synchronized. The payload is stable whenever the other side samples it.

The core also returns an armed signal. It is low during a core reset and stays low until the core has seen the request low, which keeps a request that was up when the core reset, or that the ring withdrew during its own reset, from being served twice. The ring side raises a request only while armed is high and the acknowledgment is low.

Clock gating
~~~~~~~~~~~~

The wide registers (the 512-bit data stages and the queue entries) are clocked through the clock-gate wrapper. Its test enable is driven by scan_en to make the gated registers shift during scan.

Scan
~~~~

The design is full scan. All flops are replaced by the ASAP7 scan flop (SDFH), which has no asynchronous clear. Every register except the reset synchronizers therefore uses a synchronous reset. After a first global placement the flops are stitched by location into chains of at most 700 flops, with one clock per chain. The asynchronous-clear flops of the reset synchronizers stay off the chains and are bypassed in test mode. The RTL carries scan_in and scan_out with the outputs tied low until the chains are stitched.

Clock tree
~~~~~~~~~~

The core clock tree has its root at the middle of the south edge, and its trunk routes on M5 to M7. The 52 macro clock pins are on an earlier branch than the flops (see Macro timing).

Floorplan
---------

The core is a rectangle 1.3 times as tall as it is wide, with long west and east edges, sized for 62% starting utilization. Utilization is (synthesized cell area + macro area) / core area.

- Banks 0 and 1 sit flush with the north core edge and banks 2 and 3 flush with the south edge, with the even banks to the west. A bank block may reach the west or east core edge.
- Each bank is two columns of two data macros. A pair stands in one column, its two macros 0.96 um apart so that the M4 wires at their facing pins keep their spacing, and both columns turn their pin edges to a vertical channel between them. The channel opens into the middle band.
- The two tag register files of a bank and its output register sit at the channel mouth, on the middle-band side. The bank's write register is left to the placer.
- The middle band holds stpw_rsp_merge at the centre, between the four channel mouths, so that bank reads stay local and a single 512-bit completion bus runs west. stpw_req_pipe sits west of the merge and the store buffer beside it. The get tracker, prefetch and the put and get issue sit east. The band holds no macro other than the tags.
- The two window table macros stand in the north gap, stacked just above the band, with their pins facing east. The nine store-data and byte-enable register files stand in the south gap in three columns of three, with their pins facing west.
- The host pins and their registers lie within the height of the middle band on the west edge, and the network pins and registers on the east edge. Each port register is placed within 30 um of its pin.
- The ring pins and the ring station are in the north gap between banks 0 and 1, above the window table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - host_req_*, host_cpl_*
     - M4, M6
     - 1,175
   * - East
     - net_cmd_*, net_rsp_*
     - M4, M6
     - 1,190
   * - North
     - ring_clk, ring_rst_n, ring_in_*, ring_out_*, scan_en
     - M5
     - 37
   * - South
     - core_clk, core_rst_n, test_mode, scan_in, scan_out
     - M5
     - 131

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that carries the supply pins. Signals use M1 to M7 only. The via stacks from M6 to M8 are placed clear of the reserved M7 tracks. The macros block M1 to M4 and have their supply pins on M4. They are joined from M5 straps laid over them.

Technology rules
~~~~~~~~~~~~~~~~

Three rules tighten the kit. They are applied by script from the installed PDK at build time and leave the stock rule decks valid.

- A clock net above the last branch to its sinks routes on M5 to M7 only.
- A cell with six or more signal pins gets one placement site of padding on each side.
- Every third M7 track, counted from the block origin, carries no block wiring, because the top level routes across the block on those tracks.

A rule report on the routed database counts the violations of each rule, and each count must be zero.

Sizes and margins
-----------------

The figures in this section are derived by arithmetic from the inputs they name. None of them is a measurement, and the run records give the measured values. Figures that rest on the SRAM models' single typical view are estimates.

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area each (um2)
     - Count
     - Area (um2)
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556.10
     - 16
     - 24,897.60
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 361.15
     - 2
     - 722.30
   * - fakeregfile_32x46
     - 6.08 x 16.80
     - 102.14
     - 8
     - 817.15
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 234.08
     - 9
     - 2,106.72
   * - Total
     -
     -
     - 35
     - 28,543.78

Core size
~~~~~~~~~

With an estimated 15,000 um2 of cells after scan insertion, the core area at 62% is (15,000 + 28,544) / 0.62 = 70,232 um2. A 1.3:1 outline gives a width of sqrt(70,232 / 1.3) = 232.4 um. The core is therefore about 233 um wide and 303 um tall. This size is recomputed from the cell area of the first synthesis, which the run records give.

The outline is fixed at the value that the frozen RTL's first layout gave, and the floorplan settings give the die and the core as coordinates instead of a utilization. A change of the netlist, such as a repair or an RTL fix after the freeze, then changes the utilization and leaves the outline where the chip's floorplan expects it. The fixed outline is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 241.244 x 312.417 um (75,369 um2, at most 75,500 um2 by the specification)
   * - Core
     - (2.052, 2.160) to (239.220, 310.230) um, 237.17 x 308.07 um, height over width 1.299
   * - Starting utilization
     - 62.1% (16,808 um2 of cells and 28,544 um2 of macros in 73,064 um2 of core, r39)

Starting utilization is now a result of the outline, which the floorplan check reports and holds within 2 points of 62%. A miss fails the check unless signoff/pending lists it. The RTL of 2.3 starts at 64.9% in the same outline (run r61), which signoff/pending lists.

Bank channels and middle band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank channel carries the 512-bit write line in, the 512-bit read line out and the 36 address, enable and clock pins of the four macros, 1,060 wires in all. M3, M5 and the usable two thirds of M7 offer 1 / 0.036 + 1 / 0.048 + (2/3) / 0.064 = 59 vertical tracks per micron. Taking 70% of them as routable, because wires can also climb over the macros on M5 to M7, gives 1,060 / (59 x 0.7) = 25.7 um, so the channel starts at 26 um. A bank block is then 2 x 33.25 + 26 = 92.5 um wide and 2 x 46.80 = 93.6 um tall. The global-route congestion map confirms the channel width.

The write line is one 512-bit bus from stpw_rsp_merge to the write registers of the four banks. Each write register drives the write data pins of its own four macros, so no net of the write line reaches the macros of two banks. The placer is left to put each register between the write line and its channel. Fixing the registers in rows at the mouth or at the top of the channel raised the global-route overflow after the tree from 3,024 tracks to 4,221 and 5,935, because 512 registers in a few rows crowd the wires that pass the mouth.

The middle band is what remains between the north and south bank rows. With a 2 um halo on each row it is 303 - 2 x 93.6 - 2 x 2 = 111.8 um tall. The band offers 111.8 / 0.048 = 2,329 M4 tracks and 111.8 / 0.064 = 1,746 M6 tracks, about 4,075 horizontal tracks for the 1,190 pins of the busier side. The pins use under a third of the tracks.

The gap between the two banks of a row is 233 - 2 x 92.5 - 2 x 2 = 44 um, which gives 916 M5 tracks for the 36 ring pins at the north and the 132 clock, reset and scan pins at the south.

Every macro that stood in the band once sat in a cut that the port buses and the bank lines cross, and with only M6 over a macro the global route overflowed beside it. With the window table and the store files in the band, the route after the clock tree overflowed by 4,748 tracks (run r33), with the congestion in a strip along the east end of the store files in front of the mouths of banks 1 and 3. Moving the window table to a spot east of the west mouths moved the strip there. The gaps hold the macros with room to spare: the store files take 3 x 8.36 + 2 x 6 = 37.1 um of the 44 um of the south gap and 3 x 28 + 2 x 2 = 88 um of its 93.6 um height, and the window table takes 2 x 21.6 + 2 = 45.2 um of the north gap's height. The route after the clock tree then overflowed by 1,252 tracks (run r34).

Port budgets
~~~~~~~~~~~~

The time left inside the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Inside the block
   * - Host
     - 285 ps
     - 709 - 285 - 25 = 399 ps
   * - Network
     - 355 ps
     - 709 - 355 - 25 = 329 ps
   * - Ring
     - 1.8 ns
     - 4000 - 1800 - 25 = 2,175 ps

The host and network budgets leave room for a wire and a register but not for logic. The host and network ports are therefore registered within 30 um of their pins.

Egress queues
~~~~~~~~~~~~~

The ready inputs of the two egress ports must never reach a clock gate enable. A gate captures its enable at its own clock, which the tree brings to a gate for hundreds of registers well before its registers, and an enable that started at net_cmd_ready or host_cpl_ready had about a third of the period left after the port budget (findings C2 and E1 to E7 in "Design review"). Each egress port therefore keeps its egress register at the pins, and the queue behind it takes a completion or a command on registered state alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Egress register
     - Behind it
     - Taken when
     - What the ready input reaches
   * - host_cpl
     - tag, status, 512-bit data, no clock gate
     - 4-entry completion queue, each entry clocked by 18 gates of 29 bits
     - every cpl_push is written at the queue's tail, and also loaded into a free egress register when the queue is empty
     - the egress register's data multiplexer (522 bits), its valid flag, the queue's head pointer and the returned-credit count
   * - net_cmd
     - put flag, node, remote address, byte enables, tag, 512-bit data, unit copies of the kind and index, no clock gate
     - one held command, with a command gate and a data gate
     - a put or a get is taken while the egress register and the held entry are not both occupied and the drain has ended
     - the egress register's data multiplexer (665 bits), its valid flag, the held entry's valid flag, the get tracker's entry states through the transfer strobe sent, and the store buffer's register of that strobe

The egress register loads whenever it is free (empty, or transferring at this edge), from the queue's head or the held command first and otherwise from the new completion or command, and holds its value otherwise. A completion or command that reaches a free egress register is shown at the port in the next cycle, as before, so the load-hit latency stays 7 cycles and no transfer cycle is lost. The completion queue and the egress register hold 5 completions, the credit count of the request pipeline.

While net_cmd_ready is low, one more command is taken into the held entry than the egress register alone allowed, so the put and get arbitration decides one command earlier. When ready rises, the held command moves to the egress register at once and taking resumes a cycle later, and the port shows no gap. Puts and gets to different lines may leave in any order, and a put for a line is issued only after the previous put for that line has been acknowledged, so no order that "stpw interface" states changes. A command counts as outstanding only from its transfer, so a response to a held command is dropped as before. The store buffer takes the transfer strobe through a register of its own, and its entry becomes SENT one edge after the transfer, in time for the soonest acknowledgment, which is decoded in the cycle after the edge that takes it.

The ready input reaches the data multiplexer of every egress register through a buffer tree, which the network budget of 329 ps allows: about 100 ps for a tree of 665 loads, 20 ps for the multiplexer and 20 ps of setup at SS. The output paths are unchanged, from the egress register to its pin.

The change costs 3,688 cells in synthesis (97,706 against 94,018, both the synthesis estimate's count), of which 666 are registers (the held command and its valid flag) and 67 are clock gates. The rest are the egress registers' data multiplexers and the buffers of the ready inputs and the gate enables.

Macro timing
~~~~~~~~~~~~

The macro models give a 218 ps clock-to-output delay, and a 50 ps setup and 50 ps hold, at their only view, which is typical. Sign-off derates a typical-only view by 10%, and the read delay counts as 240 ps at SS. A path from a macro output to a register has 709 - 25 - 240 = 444 ps for the wire, one stage of logic and the register's setup. This is an estimate, because it rests on the typical view.

A macro input needs its data stable for 50 ps after the macro's clock, plus the 8 ps hold uncertainty, which is 58 ps at FF. There are 52 macro clock pins, one on each of the 18 single-port macros and two (rclk and wclk) on each of the 17 register files. These pins sit on an earlier branch of the tree than the flops, and the offset is sized at FF, where clock buffers are about twice as fast as at SS. The offset alone does not cover the hold, and one delay cell is budgeted on each macro input pin. The HB1xp67 to HB4xp67 hold buffers are taken off the don't-use list for this.

.. list-table::
   :header-rows: 1

   * - Macro
     - Input pins each
     - Count
     - Input pins
   * - fakeram7_64x256
     - 264
     - 16
     - 4,224
   * - fakeram7_128x64
     - 73
     - 2
     - 146
   * - fakeregfile_32x46
     - 104
     - 8
     - 832
   * - fakeregfile_64x64
     - 142
     - 9
     - 1,278
   * - Total
     -
     - 35
     - 6,480

The offset, which is about twice as long at SS as at FF, and the delay cell cost flop-to-macro paths about 70 ps of setup at SS. Such a path has 709 - 25 - 50 - 70 = 564 ps for the launching flop, logic and wire. Both figures are estimates.

Clock, threshold voltage and cell count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock insertion delay must be 380 ps or less, and the skew between flops 60 ps or less. The macro clock offset is intended and is not counted as skew.

Cells are LVT, and SLVT is used only where timing needs it, for at most 28% of cells. With about 82,000 cells from synthesis and 6,480 delay cells, that is at most 0.28 x 88,480 = 24,774 SLVT cells before the clock tree.

Synthesis is expected to give about 82,000 cells, below the 110,000 synthesized cells that one sign-off level holds. The cell setting in the limits is twice the estimate, 164,000. If the first synthesis gives more than 110,000 cells, BANKS is set to 2.

Scan chains
~~~~~~~~~~~

The 64 scan inputs allow at most 64 chains, or 64 x 700 = 44,800 flops. The core and ring domains have separate chains, and the flop count of the first synthesis sets the number of chains in use.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each (mW)
     - Total (mW)
   * - fakeram7_128x64
     - 2
     - 2
     - 4
   * - fakeregfile_32x46
     - 8
     - 1
     - 8
   * - fakeram7_64x256
     - 16
     - 3
     - 48
   * - fakeregfile_64x64 (two-port)
     - 9
     - 1
     - 9
   * - Macros
     - 35
     -
     - 69
   * - Logic
     -
     -
     - 150
   * - Block
     -
     -
     - 219

All power figures are estimates. The macro figures are per-macro assumptions, and the logic figure is to be replaced by the power analysis with the activity of the sustained workload. At 0.63 V the block draws about 219 / 0.63 = 348 mA. The static drop may be 3% on each rail, 0.03 x 630 = 18.9 mV.

Throughput
~~~~~~~~~~

With four banks the block takes one host request and installs one returning fill every cycle. A streaming load reads its line once and the line is filled once. Each line costs two data accesses against four available per cycle, and each bank is busy half the time. With two banks the fill rate is at least half of that. At half the rate, (1 + 0.5) / 2 = 75% of each bank's cycles are busy. The remaining cycles absorb uneven spread over the banks and update writes.

Stores take one host request per cycle as well, because a put can leave every cycle and a whole-line store to a new line needs one put. In an update-mode window this holds too, because a put whose line is cached updates it from its put slot beside the pipeline: a whole line costs its bank one write and a part line one read and one write, against four data accesses per cycle over the banks. While hits to the bank come every cycle, the part line's read goes first in the cycle after one of them, and the hit behind it waits that cycle in S2 (see Bank writes). The request in S1 then returns to S0, so each such read costs the host two request cycles. A put whose line was found in a live get owes no update, because the fill lays its bytes over the line, so no update ever takes a cycle of S0.

A get entry is held for about the network round trip plus a few cycles to issue the get and merge the fill. At one fill per cycle the 32 entries therefore cover a round trip below about 30 cycles. The 8 entries reserved for demand misses count toward the 32, because the loads of a stream miss and allocate them when the reserve holds the stream's gets back. The sustained workload run assumes a round trip within that bound. A longer round trip lowers the fill rate in proportion, down to 32 fills per 4,096 cycles at the network's longest response time.
