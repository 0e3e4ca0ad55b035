stpw interface
==============

The store-to-put window cache (stpw) turns host stores to a mapped window into remote puts and serves host loads from a 32 KiB cache of remote lines, fetching a missing line with a get. This document gives what you can see at the block's ports and registers, fully enough to build a testbench from. Where two requests can meet on one line or one resource, it gives the outcome, or says that the order is free.

Ports
-----

All core-side ports are sampled and driven on the rising edge of ``core_clk``. The ring ports use ``ring_clk``. Both clocks run without stopping in functional operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - Core clock, 709 ps
   * - core_rst_n
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - test_mode
     - in
     - 1
     - Test mode; 0 in functional operation
   * - scan_en
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - scan_in
     - in
     - 64
     - Scan chain inputs
   * - scan_out
     - out
     - 64
     - Scan chain outputs; 0 in the RTL, which has no chains, and undefined in functional operation after layout
   * - host_req_valid
     - in
     - 1
     - Host request present
   * - host_req_ready
     - out
     - 1
     - Block takes the request
   * - host_req_write
     - in
     - 1
     - 1 for a store, 0 for a load
   * - host_req_addr
     - in
     - 64
     - Byte address; bits [5:0] are ignored
   * - host_req_be
     - in
     - 64
     - Byte enables of a store (bit i enables data byte i); ignored for a load
   * - host_req_data
     - in
     - 512
     - Store data, byte i in bits [8i+7:8i]
   * - host_req_tag
     - in
     - 8
     - Load tag, returned with the completion
   * - host_cpl_valid
     - out
     - 1
     - Completion present
   * - host_cpl_ready
     - in
     - 1
     - Host takes the completion
   * - host_cpl_tag
     - out
     - 8
     - Tag of the load
   * - host_cpl_data
     - out
     - 512
     - The whole 64-byte line
   * - host_cpl_status
     - out
     - 2
     - Completion status (table below)
   * - net_cmd_valid
     - out
     - 1
     - Network command present
   * - net_cmd_ready
     - in
     - 1
     - Network takes the command
   * - net_cmd_put
     - out
     - 1
     - 1 for a put, 0 for a get
   * - net_cmd_node
     - out
     - 16
     - Remote node
   * - net_cmd_addr
     - out
     - 64
     - Remote byte address of the line, bits [5:0] zero
   * - net_cmd_be
     - out
     - 64
     - Bytes that a put writes; all ones for a get
   * - net_cmd_data
     - out
     - 512
     - Put data; bytes whose enable is 0, and all data of a get, carry no meaning
   * - net_cmd_tag
     - out
     - 8
     - Command tag (table below)
   * - net_rsp_valid
     - in
     - 1
     - Network response present
   * - net_rsp_ready
     - out
     - 1
     - Block takes the response
   * - net_rsp_tag
     - in
     - 8
     - Tag of the command answered
   * - net_rsp_data
     - in
     - 512
     - Line data of a get response; ignored for a put acknowledgment
   * - net_rsp_err
     - in
     - 1
     - The remote could not serve the command
   * - ring_clk
     - in
     - 1
     - Ring clock, 250 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - Ring reset, active low, asynchronous assertion
   * - ring_in_data
     - in
     - 16
     - Ring word in
   * - ring_in_frame
     - in
     - 1
     - 1 on the first word of a frame
   * - ring_out_data
     - out
     - 16
     - Ring word out
   * - ring_out_frame
     - out
     - 1
     - 1 on the first word of a frame

Transfers
---------

The four core-side interfaces use a valid and ready handshake. A transfer happens at a rising edge of ``core_clk`` where valid and ready are both 1. A sender that raises valid must hold it, and hold every payload signal stable, until the transfer. The block follows this rule on host_cpl and net_cmd and expects it on host_req and net_rsp. The block's ready outputs come from registers, and its valid and payload outputs come straight from registers. Ready may fall while valid is low and may rise before valid. host_cpl_ready and net_cmd_ready may change in any cycle, and the block then moves a completion or a command at every edge at which ready is 1 and one is waiting.

Host requests
-------------

Address decoding
~~~~~~~~~~~~~~~~

The block serves one 32 GiB region of host addresses, split into 128 windows of 256 MiB.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - [63:35]
     - Must equal REGION_BASE[63:35]
   * - [34:28]
     - Window number
   * - [27:6]
     - Line offset within the window
   * - [5:0]
     - Ignored

A request faults when bits [63:35] differ from the region base, when the window's descriptor is not valid, or when the line offset is not below the window's size in lines. A faulting load completes with status 1 and zero data. A faulting store is dropped and counted in FAULT_COUNT. A fault has no other effect.

When REGION_BASE changes, a request through the new region reaches the same window lines, with their store entries and cached data.

Every request is for one aligned 64-byte line. A store writes the bytes whose enable is 1 and must enable at least one byte. A load always returns the whole line.

Completions
~~~~~~~~~~~

Stores are posted and get no completion. Every load that the block takes gets exactly one completion, unless a core reset intervenes. Completions can leave in any order, so the host matches them by tag. The block does not look at tags and never needs them to be unique.

.. list-table::
   :header-rows: 1

   * - host_cpl_status
     - Meaning
     - host_cpl_data
   * - 0
     - Line returned
     - The line
   * - 1
     - Window fault
     - Zero
   * - 2
     - Network error on the get that fetched the line
     - Zero
   * - 3
     - Not used
     -

The data of a status 0 completion is the remote line as the network returned it, with the bytes of every earlier store from the host to that line laid over it in store order. "Earlier" means taken at an earlier host_req edge. So a load always sees the host's own earlier stores, whether or not their puts have reached the remote.

Load-hit latency
~~~~~~~~~~~~~~~~

A load that hits the cache, with no other request in the block and host_cpl_ready held at 1, completes 7 cycles after it was taken: if the request transfer is at edge n, the completion transfer is at edge n + 7.

Throughput
~~~~~~~~~~

With four banks the block takes one host request every cycle and installs one returning fill every cycle, as long as the network answers and takes commands at that rate and host_cpl_ready stays 1. With two banks the fill rate is at least half of that.

Stores are taken at the same rate in both window modes, since the block can send one put every cycle. In an update-mode window a put updates a cached line beside the block's request pipeline, and a line that is still being fetched takes the put's bytes with its fill, so no update takes a cycle from host requests.

Hits and misses that meet share the cycles. A hit can complete a few cycles later than the 7 cycles of Load-hit latency while a returning line is written into its cache bank, while a put in an update-mode window reads a cached line of its bank to update part of it, or while loads that waited on a get are answered. While the host sends a request every cycle and host_cpl_ready stays 1, every load still completes within a bounded time after its get's response is taken.

Network commands and responses
------------------------------

Commands
~~~~~~~~

A put carries the bytes of one or more coalesced stores to one line. A get asks for one whole line. The remote address is the window's remote base plus the line offset times 64. The node is the window's remote node. Both are taken from the descriptor when the store entry or get entry is created, so a later descriptor write does not change a command already under way.

.. list-table::
   :header-rows: 1

   * - Command
     - net_cmd_tag
   * - Put from store entry e (0 to 63)
     - {2'b10, e[5:0]}
   * - Get from get entry g (0 to 31)
     - {3'b000, g[4:0]}

The block issues gets for lines that loads miss, and prefetch gets for the lines after them, up to the window's prefetch depth and never past the window's size. It can issue a get for any line of a valid window at any time. It never has two gets for one line live at once, and never two puts for one line outstanding at once.

Responses
~~~~~~~~~

The network answers every command exactly once, in any order, by echoing its tag. The block assumes the following of the network, and a testbench network model must keep to it:

- A put is applied at the remote before its acknowledgment is sent.
- A get returns the remote line as it was at some time between the get's transfer and its response.
- A response is taken at net_rsp no earlier than the edge after its command's transfer.
- Every command is answered within 4096 core_clk cycles of its transfer. This is the longest response time that the post-reset drain uses.

A get response with net_rsp_err at 1 is not installed, and every load waiting on it completes with status 2. A put acknowledgment with net_rsp_err at 1 frees its entry like any acknowledgment and is counted in PUT_ERR_COUNT. Its bytes may then be missing at the remote while the cache and the store entry's merges showed them, so software must treat a put error as fatal for that window.

A response whose tag names no live entry of its kind (a get entry that has no get outstanding, or a tag of neither form) is dropped and counted in RSP_DROPPED. A put acknowledgment for a store entry that has no put outstanding is dropped and counted in PROTOCOL_ERR.

Ordering seen at the ports
--------------------------

- Puts to one line leave in store order, and the block issues a put for a line only after the previous put for that line has been acknowledged and its entry freed. So the remote applies puts to one line in store order.
- Stores to one line coalesce into one put while its entry is open. A later store's byte replaces an earlier store's byte.
- An entry closes, and its put is issued, when each of its eight 8-byte chunks has been written whole by a single store (bytes that scattered stores together fill do not count, and such an entry closes on the timeout), when it has been open for STORE_CTRL.timeout cycles (the value in force when the entry opened), when the number of open entries exceeds STORE_CTRL.threshold (the oldest closes first), or when a descriptor write fences its window.
- No bound is given on the time from a store to its put, because a line's next put also waits until no get for the line is live.
- Puts and gets to different lines, and completions of different loads, leave in any order. A load answered from a get may complete ahead of hits taken after it. While net_cmd_ready is 0, the block may choose between a waiting put and a waiting get one command before the port is free.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Store and then load to one line
     - The load returns the store's bytes, whether the line hits, misses, or is being filled.
   * - Load miss and then store to the same line while the get is outstanding
     - The load returns the line without the store's bytes or with them; both are allowed, because the load was taken first. Every later load returns the store's bytes. A get is outstanding from the edge at which net_cmd takes it up to, but not including, the edge at which net_rsp takes its response. A load taken at that response edge or later, with no other get for its line issued while it waits, never returns the bytes of a store taken after it.
   * - Store during a fill of its line
     - The line, once installed, holds the store's bytes, or the install is cancelled and the next load fetches the line again. Every later load returns the store's bytes.
   * - Two stores to one line across a put
     - The first store's put leaves; the second store opens a new entry whose put leaves only after the first put is acknowledged and its entry is freed. The remote ends with the second store's bytes.
   * - Two loads to one missing line
     - Both loads complete with the line. The second joins the first's get, unless it arrives after net_rsp has taken that get's response, in which case it looks up again.
   * - Load to a line whose fill data has been merged but not yet installed
     - The load waits and looks up again after the install, so it sees every store taken before it.
   * - Update-mode window
     - A put also updates the cached line, if present, with the put's bytes.
   * - Invalidate-mode window
     - A store that hits the cache invalidates the line. The next load fetches the line again.
   * - Descriptor write while the window has traffic
     - The window's open entries are issued. Requests to the window that arrive after the fence starts wait until the write is applied. The write is applied once no store or get entry of the window is live; every tag is then invalidated. Each request uses exactly one of the two mappings, no store is lost or put twice, and every request taken after STATUS reads with the fence and sweep bits clear uses the new mapping.
   * - Core reset in mid-traffic
     - See Resets.
   * - Ring reset in mid-traffic
     - See Resets.

Register ring
-------------

The ring is a daisy chain of 16-bit words with a frame flag, on ``ring_clk``. It has no flow control. Every word that enters on ring_in leaves on ring_out one ring_clk cycle later. The station changes only the words of frames addressed to it, and only in the ways given here. The pass-through registers have no reset, so words keep flowing while ring_rst_n is low.

Frame format
~~~~~~~~~~~~

A frame is six words. ring_in_frame is 1 on the first word and 0 on the other five. Words between frames carry ring_in_frame at 0 and are passed on unchanged.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [15]
     - Write (1) or read (0)
   * - 0
     - [14]
     - Reserved, 0
   * - 0
     - [13:8]
     - Station number; stpw is station 1
   * - 0
     - [7:0]
     - Register address
   * - 1 to 4
     - [15:0]
     - Register data, least significant word first (word 1 holds bits [15:0])
   * - 5
     - [0]
     - Taken flag; the master sends 0
   * - 5
     - [15:1]
     - Reserved, 0

The station sets the taken flag of a frame addressed to it when it accepts the frame, and leaves it at 0 when it cannot. It cannot accept a frame in these cases:

- from two ring_clk edges after ring_rst_n falls until its synchronized copy has settled after it rises,
- from 2 to 3 ring_clk cycles after the core enters reset until it leaves reset,
- while it is still handling an earlier frame,
- when a frame is cut short by a new first word.

A read answer that the station already holds is still handed out during a core reset, with the value read before it. The ring master retries a frame that comes back with the flag at 0, and must keep retrying a read until it is answered, because the station holds the answer and takes no other frame until then. A frame that already has its taken flag set is not taken again. Its words 1 to 4 may still be overwritten by a waiting read answer, since they pass the station before word 5 shows the flag.

A write is taken when its six words have been received and handed to the core. A read starts only at the last word of a clean frame, so a frame that is cut short starts nothing. A read is answered in two steps. The first frame for a register starts the read and comes back not taken. A later frame for the same register, once the value has crossed to the ring side, gets the value in words 1 to 4 and comes back taken. A read frame for another register meanwhile comes back not taken.

Registers
~~~~~~~~~

All registers are 64 bits and live in the core domain. A core reset sets them to their reset values and clears every descriptor's valid bit. Bits not listed read as 0 and are ignored on write. A write to an unlisted address is taken and ignored, and a read of one returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x7F
     - DESC[w]
     - write, read
     - valid 0
     - Writing commits descriptor w, taking its remote base from DESC_BASE. Bits [15:0] node, [38:16] size in lines, [43:40] prefetch depth in lines, [48] mode (1 update, 0 invalidate), [63] valid. A read returns these fields.
   * - 0x80
     - DESC_BASE
     - write, read
     - 0
     - [63:6] remote base of the next descriptor write
   * - 0x81
     - REGION_BASE
     - write, read
     - 0
     - [63:35] host address bits of the region
   * - 0x82
     - STREAM_CTRL
     - write, read
     - 0x801
     - [0] prefetch enable, [13:8] get entries kept free for demand misses. With [0] at 0 no stream starts and running streams pause until it returns to 1. A prefetch already in the request pipeline may still issue its get.
   * - 0x83
     - STORE_CTRL
     - write, read
     - 0x20_0100
     - [15:0] open-entry timeout in cycles (0 means 1), [22:16] open-entry threshold
   * - 0x90
     - RSP_DROPPED
     - read, write clears (1.1)
     - 0
     - [31:0] responses dropped, wrapping
   * - 0x91
     - PROTOCOL_ERR
     - read, write clears (1.1)
     - 0
     - [31:0] put acknowledgments for entries with no put outstanding, wrapping
   * - 0x92
     - FAULT_COUNT
     - read, write clears (1.1)
     - 0
     - [31:0] faulting requests, loads and stores, wrapping
   * - 0x93
     - PUT_ERR_COUNT
     - read, write clears (1.1)
     - 0
     - [31:0] put acknowledgments with net_rsp_err, wrapping
   * - 0x94
     - STATUS
     - read
     - see text
     - [0] tag sweep in progress, [1] post-reset drain in progress, [2] descriptor fence in progress

From release 1.1 a ring write to RSP_DROPPED, PROTOCOL_ERR, FAULT_COUNT or PUT_ERR_COUNT sets that counter to 0 in the cycle in which the core takes the write, and the written data is ignored; in release 1.0 such a write is taken and ignored. An event in the cycle of the clear is not counted: the counter reads 0 after the clear and counts the events of the following cycles. Seen from the ring, the clear happens a few core cycles after the write's last word, so an event that arrives about then may be counted either before or after the clear. A read returns the value that the counter held when the core took the read. A read that has started is answered before the station takes any other frame, so it returns the value from before a later clear. A read frame that the station turned away comes back not taken exactly like one that started the read, so to read a counter and then clear it, firmware sends the clear only once the read's answer has come back. Events between the core's read and the clear are then discarded with the clear. The ring handshake of a write to a counter is that of any other register write.

The size field allows up to 4,194,304 lines (256 MiB). A larger value reads back as written and is taken as 4,194,304, and 0 makes every access to the window fault. A descriptor write whose valid bit is 0 takes the window out of use after the same fence.

A descriptor write is a fence for its window. The window's open store entries close and are issued, its stream trackers are cleared, and new requests to it wait in the request pipeline. A prefetch already chosen for issue may still be issued after the write, under the new mapping. Once no store entry or get entry of the window is live, both halves of the descriptor and its valid bit are written at once and all tags are invalidated by a 32-cycle sweep. Because the request pipeline is in order, a request to the fenced window that waits also holds the requests behind it, whatever their window, so software should stop traffic to the window before it writes the descriptor. The ring handshake stays busy until the write is applied, so frames sent meanwhile come back not taken.

Resets
------

The two reset domains are independent. Assertion of either reset port is asynchronous, and deassertion is synchronized inside the block.

Core reset
~~~~~~~~~~

While core_rst_n is low, and from one cycle after it falls at the block's synchronizer, host_req_ready and net_rsp_ready are 0, and host_cpl_valid and net_cmd_valid are 0. So no transfer is taken on any core port while the logic behind it is in reset. A core reset has these effects:

- Loads in the block get no completion. Completions waiting in the block are discarded.
- Store entries, with their bytes, are discarded whether or not their puts have left.
- Get entries and stream trackers are cleared.
- Every register of the ring table above returns to its reset value, so every window is invalid until the ring writes its descriptor again. The descriptor storage itself is not cleared, but it is unused until rewritten.
- Every tag is invalidated by a 32-cycle sweep after the reset ends. host_req_ready stays 0 until the sweep ends. A request in the first cycle that host_req_ready is 1 is served normally.
- For 4096 cycles after the reset ends, net_cmd_valid stays 0 and net_rsp_ready stays 1, and every response is dropped and counted in RSP_DROPPED, because it may answer a command from before the reset. Loads that miss in this time wait for the drain to end.

A ring write that the core has not taken by the time the core reset asserts is lost, provided core_rst_n stays low for at least ten ring_clk cycles (40 ns). After a shorter pulse such a write may instead be applied once the reset ends. The ring side does not take new frames while the core is in reset.

Ring reset
~~~~~~~~~~

A ring reset alone leaves the core running with its registers. Ring words keep flowing through the station. A frame whose last two words arrive after ring_rst_n falls may still be taken. A frame that the reset meets earlier is dropped and comes back not taken. A write whose frame came back taken is applied, also when ring_rst_n falls right after it. The first frame after ring_rst_n rises is served once the synchronized reset has settled, and a frame that arrives earlier comes back not taken.

Test mode
---------

With test_mode at 1 the reset synchronizers are bypassed so that the tester controls reset, and scan_en selects scan shift. The RTL has the scan ports but no chains; the chains are stitched in the layout. In functional operation both test_mode and scan_en must be 0. Each scan_out of the laid-out block is then the output of the last flop of its chain, which holds functional state and may be unknown until that flop has been written, so scan_out must not be used outside test mode.
