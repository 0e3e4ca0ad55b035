r48: closing run, make signoff with --record on a clean checkout
================================================================

The closing run built commit 5374cea from a clean clone, with build/ empty, at the flow's default of 8 threads: ``make signoff SIGNOFF_ARGS=--record``. The target ran every project check and built the views, then ``signoff run signoff/stpw.toml -j 4 --record`` on the same build. It took 112 minutes 48 seconds in all, and every part passed. The layout is that of r47c exactly: the same restitch, clock tree, overflow, slack and cell figures.

Sign-off
--------

::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  electrical   13 of 13 items passed, 1044 s
    PASS  slack        45 of 45 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 2398 s
            drop/VDD: 2.1176 % (at most 3), 14.8 mV at u_store_buffer.gen_data[4].u_data.u_macro (120.636, 50.64)
            drop/VSS: 2.4276 % (at most 3), 17 mV at gen_bank[2].u_bank.gen_group[0].u_tag_ways01.u_macro (32.262, 106.464)
    PASS  drc          3 of 3 items passed, 3787 s
    PASS  mutants      2 of 2 items passed, 3975 s
    PASS  sdc          21 of 21 items passed, 6042 s
    figures: synth_cells=97692 die_area_um2=75369 cell_area_um2=19521 power_mw=314.9 setup_slack_ns=0.015892 hold_slack_ns=0.003012
    SIGNOFF PASS stpw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: every check passed

runs/signoff.csv holds the recorded figures. The worst slack of each mode and corner is in the table below, from the slack items of the sign-off report. This record first gave the slack of the scan_en paths into the ring station in place of the worst of each func corner and of shift, a correction that run r49 made. r49 timed the 1.0 layout that ``make`` rebuilds, the same as r48's, with ``--only slack,electrical`` (runs/r49_rebuild_audit.rst), and its setup_slack_ns and hold_slack_ns equal r48's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +15.9, +97.4, +139.6 ps
     - +8.3, +9.5, +3.0 ps
   * - shift
     - +3,367.3, +3,551.1, +3,651.1 ps
     - +8.3, +9.5, +3.0 ps

The worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Path
   * - func setup, SS
     - u_req_pipe.s1_match_open_q[57] to raddr_in[5] of the store buffer's data macro 5 (gen_data[5]). It ends at a macro pin, so it rests on the macro's typical-only view and is an estimate.
   * - func setup, TT and FF
     - net_cmd_ready to u_get_tracker.state_q[46]
   * - shift setup, SS, TT and FF
     - ring_in_frame to u_ring_station.ring_out_data_q[0] (SS), hold_addr_q[2] (TT) and hold_addr_q[6] (FF)
   * - hold, func and shift, SS
     - host_req_data[405] to u_host_if.gen_slot[2].data_q[405]
   * - hold, func and shift, TT
     - net_rsp_tag[4] to u_net_if.gen_slot[1].tag_q[4]
   * - hold, func and shift, FF
     - net_rsp_data[112] to u_net_if.gen_slot[2].data_q[112]

Shift keeps the func hold paths, since the data inputs keep their minimum delay of 0 in both modes. Only the SS setup path touches a macro. Every path through a macro, such as the macros' own setup and hold and the paths from their outputs, rests on the typical-only views and is an estimate.

Project checks
--------------

::

    make signoff: check-floorplan
    PASS utilization: 62.8% (cells 17320 um2, macros 28544 um2, core 73064 um2), target 62%
    PASS outline: die 241.244 x 312.417 um (75369 um2, at most 75500), core 237.17 x 308.07 um, height over width 1.299, as in the settings
    PASS pins: 2533 pins on their edges and layers
    make signoff: check-flow
    OPEN global_route_overflow: 4223 tracks of overflow (listed in signoff/pending)
    PASS setup_slack: worst setup slack 12.8 ps
    PASS hold_slack: worst hold slack 9.9 ps
    make signoff: check-gates
    PASS no data input port reaches a clock gate enable        (after synthesis, and after the tree)
    make signoff: check-final
    setup wns 5.1 ps, tns 0 ps
    cells 123507, area 19521 um2, SLVT 17.7%, hold delay cells 6539
    utilization 65.8% of the 73064 um2 core, with 28544 um2 of macros
    make signoff: report-clock
    PASS skew_slow: 33.0 ps between the registers (284.0 to 317.0 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_slow: 317.0 ps at the latest register, mean 297.6 ps, limit 380 ps
    PASS skew_fast: 31.0 ps between the registers (184.5 to 215.5 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_fast: 215.5 ps at the latest register, mean 196.4 ps, limit 380 ps
    make signoff: equiv
    (equivalence check: EQUIVALENT, exit status 0; the checker's own verdict line is kept in the log)
    make signoff: scan-shift
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 447
    make signoff: reset-x
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles checked

Before and after
----------------

The causes and fixes are in the record of r47, which built this layout first.

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r48
   * - Clock gate enables reached from a data input port, after synthesis
     - 7 of 154
     - 0 of 221
   * - Gates that the layout adds
     - 251 copies of 7 gates
     - none
   * - make equiv on the routed netlist
     - INCONCLUSIVE
     - EQUIVALENT
   * - Setup after the tree, SS (as sign-off times scan_en)
     - -14.7 ps
     - +12.8 ps
   * - Scan outputs without a buffer of their own
     - 2
     - 0
   * - Slew and capacitance misses
     - 1 and 0
     - 0 and 0
   * - Sign-off setup and hold, func, worst corner
     - +11.8 ps (SS), +6.4 ps (FF), as r45's record gives them
     - +15.9 ps (SS), +3.0 ps (FF)
   * - Cells in synthesis and in the final layout
     - 94,018 and 121,513
     - 97,692 and 123,507
   * - Cells that the two ECO rounds add
     - 1,660
     - 484
   * - Hold cells (hold*), HB cells
     - 4,393, 7,307
     - 3,456, 6,539
   * - Overflow after the tree
     - 3,805 tracks
     - 4,223 tracks
   * - Static drop, VDD and VSS
     - 2.12%, 2.43%
     - 2.12%, 2.43%
   * - Power at the workload, TT
     - 312.9 mW
     - 314.9 mW
   * - Sign-off verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The cells by kind (``make report-growth``) are those of r47c: 17,414 setup buffers, 2,928 rebuilt logic cells in place of 3,645 synthesized ones, 3,456 hold cells, 2,580 clock buffers, 2,387 port buffers, 659 design rule buffers and 36 ties.

Models against flat timing
--------------------------

``make compare-views`` ran on the r47c build, whose views r48 rebuilt exactly (rebuilt 4 of 4). The models agree with flat timing within 0.6 ps at every port figure but net_cmd_ready, whose input reaches 665 egress registers with a spread of clock arrivals:

::

    corner figure                                      flat     model model-flat
    SS    net_cmd_ready setup                          1.7       4.5       2.8
    SS    net_cmd_ready hold                         201.9     207.1       5.2
    TT    net_cmd_ready hold                         161.2     164.6       3.4
    FF    net_cmd_ready setup                        -16.8     -13.1       3.7
    SS    host_cpl_data[*] clock_to_output_max       625.8     626.4       0.6

The figures are port slacks and arrivals in ps against the block's own constraints, so the negative setup figures are those of the flat block as well.

Release run
-----------

After this record and runs/signoff.csv were committed (2b23162), ``signoff run signoff/stpw.toml -j 4 --release`` ran on the same build in 100 minutes 45 seconds:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stpw: 30 passed; not applicable: frozen, antenna, levels, faults

CI
--

``.ci/run`` on a clean clone of 5374cea with an empty HOME passed in 16 minutes 31 seconds.

What failed or went unchecked
-----------------------------

Nothing failed. The overflow row stands in signoff/pending, and no sign-off check reads it. The SRAM views are typical only, the DRC deck ran on 160 of 800 windows, and LVS traced metal to the cells' pins. The floorplan attempt on congestion with mirrored inner columns was not made.
