r56: layouts of the update path of release 2.1
==============================================

r56 laid out the RTL that takes update-mode stores at one request per cycle. Each layout was built with ``make final spares-layout`` at 8 threads, in the floorplan and flow settings of 2.0.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Estimate at 709 ps
   * - 2.0 (1f2cde8)
     - 100,569
     - 29,734
     - met by 12 ps
   * - First update path (293fe92)
     - 108,650
     - 31,432
     - met by 1 ps
   * - Update path of 2.1 (34967a9)
     - 109,071
     - 31,960
     - met by 8 ps

A trial synthesis before 293fe92 let a fill that takes a way in the cycle of a put's grant decide the put's path. Its estimate missed by 71 ps, from the fill's line through the 64 way compares of the store buffer to the store-data read address, and by 42 ps once the claimed entry's way was guarded against fills instead, through the fill's way choice into the tag write. In 293fe92 such a fill evicts the put's line, and the put owes no update.

Layout a (293fe92)
------------------

Routed setup missed by 84.8 ps on the flow's extraction, and 4,600 endpoints failed:

::

    1619  -84.8  gen_bank[*].u_bank.write_data_q[*]/D
       4  -64.4  gen_bank[*].u_bank.u_write_gate.u_icg/ENA
     192  -63.5  u_store_buffer.state_q[*]/D
     210  -63.1  u_rsp_merge.gen_slot[*].remote_q[*]/D
       1  -54.3  u_get_tracker.spare_q/D

The worst path ran from S2's source through the bank's readiness, fill_go, merge_go and direct_go to the select of the 512-bit write line and across the die into bank 0's write register. The write line's source was chosen by which write goes, and that waited on S2's hit. Repair then worked on one endpoint at a time and stopped (RSZ-0062), so paths that 2.0 met, such as the get tracker's popcount into spare_q (+22.8 ps in 2.0), were left 50 to 77 ps short.

The fix in 34967a9:

- The write line's source is chosen by who wants it, in priority order (the update through the pipeline, a fill, the slots' update line register). Each bank's readiness only decides whether the chosen line loads.
- Whole-line and part-line slot updates take one path through a 512-bit update line register, so the write line starts at a register.
- A bank's write register takes no new line while a slot waits to read that bank, from registers alone, so the slot's read choice stays off the bank's readiness.

Layout b (34967a9)
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r55)
     - Layout a
     - Layout b
   * - Setup after the tree (check-flow), SS
     - -1.3 ps
     - -67.1 ps
     - -6.0 ps
   * - Overflow after the tree
     - 8,174 tracks
     - 9,477 tracks
     - 6,616 tracks
   * - Routed setup and hold, flow's extraction (check-slack)
     - +2.2 and +2.9 ps
     - -84.8 and +12.0 ps
     - +3.1 and +7.8 ps
   * - With the spares (spares-check-slack)
     - +1.8 and +2.9 ps
     -
     - +3.1 and +6.9 ps
   * - Cells of the final layout, area, SLVT
     - 128,010, 20,370 um2, 22.5%
     - 140,345, 22,100 um2, 23.7%
     - 141,059, 22,399 um2, 25.0%
   * - Utilization of the core
     - 66.9%
     - 69.3%
     - 69.7%

Behind the tree the estimate of layout b misses by 6.0 ps into the store buffer's entry states and S2's joinable flag, which signoff/pending lists under tree_setup_slack. The routed layout meets setup. On layout b every check of ``make ci`` after the flow passed: check-route, check-rules, check-gates (225 gates, no port-fed enable), report-clock (skew 28.6 ps at FF), equiv (EQUIVALENT), scan-shift, reset-x, and on the layout with its spares spares-check-route, spares-check-slack, spares-equiv, spares-check-final, spares-check-spares, spares-report-clock, spares-check-rules, spares-scan-shift and spares-reset-x.

Layout c (6c5fe82)
------------------

A closing run of layout b (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 42dca3e, stopped once this was seen) failed sign-off's electrical check:

::

    FAIL  electrical   12 of 13 items passed, 1298 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: host_cpl_ready, net_cmd_ready

Placement had put an inverter behind each of the two ports (INVx4 and INVx6). The setup repair after the clock tree folded them into the logic of their port paths, so each port drove an AO21 and an AND2, or an OA21 and a hold cell. In 2.0 both ports met a BUFx6f. The repair after the tree now marks the single buffer, inverter or hold cell behind each input port dont-touch before it runs (flow/clock_repair.tcl), and the mark stays on the database for the routed ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout b
     - Layout c
   * - Setup after the tree (check-flow), SS
     - -6.0 ps
     - +2.8 ps
   * - Overflow after the tree
     - 6,616 tracks
     - 6,486 tracks
   * - Routed setup and hold, flow's extraction (check-slack)
     - +3.1 and +7.8 ps
     - +5.7 and +5.3 ps
   * - Ports whose net meets anything but one buffer, inverter, hold cell or tie
     - 2 of 2,533
     - 0 of 2,533

The estimate behind the tree now meets setup, so its pending row was taken out.

Mutants
-------

``signoff run signoff/stpw.toml --only bench,coverage,mutants`` on 34967a9 caught 28 of 30 mutants and 19 of 20 in control logic. Besides the known equivalent (now number 9), two survived: number 29 inverts entry 51's flag of a line found cached or fetched, and number 107 holds the store-entry term of the host-stuck condition at 0.
