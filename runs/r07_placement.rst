r07: placement of the full design
=================================

r07 is the first placement with every part of the flow in place: scan flops swapped before the core is sized, the 35 macros placed by the floorplan script, chains stitched after the first global placement, and the SLVT share held under 28%. The RTL is commit 0cdd3d0. Timing is at the SS corner with 5% OCV, 10% on the macros and 25 ps of uncertainty, with ideal clocks and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - Target
   * - Core
     - 234.25 x 304.29 um
     - 1.3:1, taller than wide
   * - Start utilization
     - 62.3%
     - 62%
   * - Cells, cell area
     - 107,792, 17,774 um2
     -
   * - SLVT share
     - 27.5%
     - 28% at most
   * - Setup WNS, TNS
     - -181.5 ps, -516 ns
     - about -35 ps
   * - Worst hold, ideal clocks
     - 15.1 ps
     -
   * - Scan chains
     - 64, of 236 to 404 flops
     - 700 at most

The floorplan check passed all 11 of its checks on this database. Global routing, the clock tree and hold repair were not run.

Setup misses by about 150 ps more than the target, and 5,374 endpoints are below -35 ps. Nearly all of it is logic depth in the RTL, 18 to 33 cells between registers, where a 709 ps cycle holds about 20 cells with wires. The worst groups, by launching and capturing unit:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Endpoints below -35 ps
     - Depth
     - From
     - To
   * - -181.5 ps
     - 477
     - 19 to 29
     - u_req_pipe.s1_valid_q, s2_line_q
     - data macro addr_in and ce_in, tag wmask_in, in every bank
   * - -163.3 ps
     - 2,129
     - 18
     - u_host_if.read_slot_q
     - u_store_buffer.state_q
   * - -150.3 ps
     - 85
     - 9 to 13
     - port net_cmd_ready
     - u_net_if.cmd_remote_q, u_get_tracker.queue_reserved_q, u_rsp_merge.put_valid_q
   * - -148.6 ps
     - 515
     - 14 to 33
     - u_rsp_merge.serve_index_q
     - u_store_buffer.state_q, the banks' macros and tags, u_get_tracker, u_window_table, u_net_if
   * - -141.6 ps
     - 385
     - 21
     - u_store_buffer.state_q
     - u_store_buffer.candidate_valid_q
   * - -125.7 ps
     - 419
     - 16
     - port host_cpl_ready
     - u_host_if.cpl_data_q
   * - -109.5 ps
     - 142
     - 19
     - u_ring_station.cfg_addr_q
     - u_window_table.window_valid_q
   * - -108.2 ps
     - 769
     - 28
     - u_req_pipe.s1_valid_q
     - u_prefetch.next_q

The macro inputs are the worst case, because a fakeram input needs 50 ps of setup and carries the 10% derate of a typical-only view. The two ready inputs have 399 ps (host) and 329 ps (network) inside the block, and each steers a queue and a 512-bit register behind it.

The layout picture doc/layout_placed.png was first made from this database by make picture, and now shows r09.

Early sign-off
--------------

``signoff run signoff/stpw.toml --early build/flow/placed.def`` on this database first failed its check ``constrained``. The scan ports had delays against both clocks with full false paths between them, which left the crossings from a ring_clk arrival into core flops without a bound:

::

   fail crossings/func: ... ring_clk to core_clk: no bound on the paths to gen_bank[0].u_bank.read_line[0]$_DFF_P_/SE ... and 25639 more

The scan ports are now timed on core_clk alone, and their paths into and out of the ring domain are bounded by set_max_delay with the hold check removed, as the other crossings are. The same database then gave SIGNOFF PARTIAL, with lock, placement, constrained, exceptions and sdc passing in both modes. Its only note is that scan_in[63] and scan_out[63], which carry the ring chain, are timed by their maximum delays and have no port budget.
