r41: a host request taken twice in a coverage build
===================================================

The verification guide recorded that an earlier coverage-instrumented run of the bench had reported a host request twice, and that the cause was not traced. No log of that run was kept. r41 looked for the fault in the bench as committed at bd71076 and in the bench as it stood before af98f74, the commit that moved the bench's drive a quarter period after the clock edge. Every build below uses the options of the sign-off bench, with ``--coverage-line`` added for the coverage builds as the sign-off coverage check adds it, and runs on 4 pinned cores.

What was seen
-------------

The bench before af98f74 reproduces it at seed 1. In the coverage build, the last request of every burst is taken twice. The same runs without coverage take each request once, and every run passes in both builds, because the monitor counts the second transfer as well. A copy of that bench that prints each counted transfer shows the last load of the first burst taken at two edges, with host_req_valid still high after the driver has stopped offering it:

::

   [4325] EDGE t=3066070 valid 1 ready 1 presenting 1
   [4325] REQ t=3066070 seq 4  load tag 0x03 addr 0xa5a5a5a0000019e5 valid 1 ready 1
   [4326] EDGE t=3066779 valid 1 ready 1 presenting 0
   [4326] REQ t=3066779 seq 4  load tag 0x03 addr 0xa5a5a5a0000019e5 valid 1 ready 1

.. list-table:: Requests taken and loads completed at seed 1, bench before af98f74
   :header-rows: 1

   * - Run
     - Without coverage
     - Line coverage
   * - workload
     - 3,256 and 3,000
     - 3,257 and 3,001
   * - latency
     - 12 and 12
     - 18 and 18
   * - stores
     - 693 and 99
     - 1,176 and 179
   * - misses
     - 1,233 and 1,233
     - 1,600 and 1,600
   * - merge
     - 506 and 298
     - 563 and 351
   * - ring
     - 77 and 45
     - 91 and 53
   * - core_reset
     - 143 and 30
     - 147 and 38
   * - ring_reset
     - 400 and 274
     - 589 and 410
   * - random, seed 1
     - 2,500 and 1,384
     - 2,502 and 1,373
   * - protocol
     - 507 and 304
     - 624 and 392

Cause
-----

The fault is in the bench's driver. Before af98f74 the bench called the core monitor and then set host_req and the other inputs with nonblocking assignments, all in one always block on the rising edge. The monitor is a class method, so Verilator does not see that it writes host_presenting and host_current, and it orders the block's statements as if they were independent. With line coverage it places ``host_req_valid <= host_presenting`` ahead of the monitor call, while the payload assignments stay behind it. At the edge that takes the last request of a burst, valid is therefore driven from the state before the monitor has cleared it. Valid stays high for one more cycle with the same payload, the design takes the request again, and the monitor, whose request has not changed, counts it again. When a request follows an idle cycle, valid rises one cycle late in the same way.

The generated code shows the order. In the build without coverage the monitor call is in the first function of the active region and the valid assignment in function 324. In the coverage build the valid assignment is in function 470 and the monitor call in function 472. The four-state simulator runs the block in its written order, and the new bench with the old drive passes its workload and latency runs there. The design takes exactly what the pins show: a probe that compared the host interface's captured valid and slot contents with the pins 1 ps before each edge found no difference in the runs that failed.

The bench as committed has no such order. It samples in its own always block and sets its inputs a quarter period after the edge, in a process that reads host_presenting only after the delay. A probe that compared every handshake input and output seen by the monitor with its value 1 ps before the edge found no difference in 1,500 coverage runs.

Fix
---

af98f74 had already removed the cause, although its message gives the gated payload registers as the reason. r41 adds checks so that a driver fault of this kind fails the run instead of passing with extra requests:

- At every core edge the monitor compares host_req with the request that the driver offers. Valid must equal host_presenting, and the payload must equal that request.
- A request whose sequence number has already been taken fails the run.
- The latency run ends with bursts of 1 to 4 hits to the cached lines, 0 to 3 cycles apart, so that valid falls right after each burst's last transfer. The requests taken and the loads completed must each equal the requests offered, and every hit must complete after 7 cycles. The run now takes 52 requests instead of 12.

The stores run also built a store with no byte enables at seeds 110 and 119, because ``random_be() & ~64'h1`` is 0 when the random mask is bit 0 alone. Such a store now takes byte 1. The runs at seed 1 are unchanged.

Directed test on faulty benches
-------------------------------

The new bench with the old drive (one always block, monitor and then nonblocking assignments) passes all 11 runs without coverage and fails all 11 with line coverage, with committed RTL:

::

   [4326] latency: error: host_req shows valid 1 tag 0x03, but the driver offers no request
   [4326] latency: error: request 4 taken twice, at cycles 4325 and 4326
   [7833] workload: error: host_req shows valid 1 tag 0xb7, but the driver offers no request
   [7833] workload: error: request 3000 taken twice, at cycles 7832 and 7833

A copy of the new bench that holds valid for one more cycle after the last request of the first burst of 0 cycles fails the latency run, in Verilator with and without coverage and in the four-state simulator:

::

   [4532] latency: error: host_req shows valid 1 tag 0x11, but the driver offers no request
   [4532] latency: error: request 22 taken twice, at cycles 4531 and 4532
   [4539] latency: error: bursts 0 cycles apart: 10 requests offered, 11 taken and 11 completed

Runs tried
----------

.. list-table::
   :header-rows: 1

   * - Bench
     - Build
     - Runs
     - Result
   * - bd71076 with a sampling probe
     - line coverage
     - the ten tests at seeds 1 to 100, and at seeds 101 to 150 with +verilator+seed equal to the seed (1,500)
     - no sampling difference, 1,498 pass, stores fails at seeds 110 and 119 on the empty byte mask
   * - bd71076 with a sampling probe
     - without coverage
     - the ten tests at seed 1
     - all pass, no sampling difference
   * - before af98f74, with its own RTL
     - with and without line coverage
     - the ten tests at seed 1
     - all pass, requests taken twice with coverage (table above)
   * - r41
     - line coverage, committed RTL
     - the ten tests at seeds 1 to 60, and random at seed 2 (601)
     - all pass
   * - r41
     - without coverage, committed RTL
     - the 11 sign-off runs
     - all pass
   * - r41
     - ``--coverage`` (line, toggle and user), working tree
     - the ten tests at seeds 1 to 20 (200)
     - all pass
   * - r41
     - four-state simulator, working tree
     - the 11 sign-off runs
     - all pass
   * - r41 with the old drive
     - with and without line coverage, committed RTL
     - the 11 sign-off runs
     - all pass without coverage, all fail with it
   * - r41 with valid held once
     - both Verilator builds and the four-state simulator
     - latency at seed 1
     - fails as above

Results
-------

``signoff run signoff/stpw.toml --only lock,design,bench -j 4`` and ``--only coverage,mutants -j 4``, on the working tree:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        15 of 15 items passed, 53 s
   figures: bench_host_req_per_cycle=1 bench_fill_per_cycle=1 bench_banks=4 bench_load_hit_cycles=7
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 412 s

Lines were 925 of 933 (99.1%) and branches 473 of 479 (98.7%). Mutants were 30 of 30 and 20 of 20 caught. The same design, bench and coverage checks on a copy of the committed tree with the new bench passed too, with lines 924 of 932 and branches 471 of 477.

What was not checked
--------------------

The original run's commit and log are not known, so it is not certain that it was this fault. It matches the symptom, and no other way to a repeated request was found. The working tree held uncommitted RTL changes in stpw.sv, stpw_get_tracker.sv and stpw_req_pipe.sv during the sign-off runs, and mutants ran only there. The net_rsp port has no check of the same kind, because the current drive reads rsp_presenting after the same delay. The gate-level runs were not repeated.
