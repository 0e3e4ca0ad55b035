r55: layouts of the mended RTL and the closing run of release 2.0
=================================================================

r55 laid out the RTL with every mend of the RTL defects of 1.2, with the spare stage, and ended with the closing run of release 2.0. Every layout was built with ``make gds spares-layout`` at 8 threads.

First layout
------------

The first layout is of 1740161, whose build inputs are those of 646adc3. Synthesis gave 100,569 cells, 29,734 of them registers (97,652 and 28,364 for the 1.1 sources), met by 12 ps on its estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final layout
     - With its spares
   * - Setup after the tree (check-flow), SS
     - -1.3 ps
     -
   * - Overflow after the tree
     - 8,174 tracks
     -
   * - Routed setup and hold, flow's extraction (check-slack)
     - +1.9 and +5.0 ps
     - +1.2 and -1.2 ps
   * - Sign-off setup and hold (``--only slack,electrical``)
     -
     - +5.1 and +2.3 ps, electrical 13 of 13

Behind the tree two port paths missed by 1.3 ps:

::

    -1.3  depth 11  net_cmd_ready -> u_get_tracker.state_q[8]$_DFFE_PP_/D
    -1.3  depth 11  net_rsp_tag[7] -> u_req_pipe.s2_responded_q$_SDFF_PP0_/D
    -1.0  depth 16  u_store_buffer.state_q[78]$_DFFE_PP_/QN -> u_store_buffer.open_count_q[5]$_DFF_P_/D

In 1.0 the tree stage read +12.8 ps. The get tracker is placed along the west and north of the die (doc/layout_floorplan.png), far from the network pins on the east edge, and the new RTL adds about 2,900 cells, the placement is denser and global routing overflows by 8,174 tracks against 4,223. A trial with a setup margin of 6 ps in the repair after the tree (on a copy of this build) read -2.7 ps there and +2.0 ps routed, no better, so it was not kept. The routed layout meets setup, and the estimate behind the tree now stands in signoff/pending under its own key, tree_setup_slack. check-flow judges the estimate under tree_setup_slack and tree_hold_slack, and check-slack the routed layout under setup_slack and hold_slack, which no row of the estimate excuses.

Hold after the spare stage
--------------------------

CI's slack check of the layout with its spares (``make ci`` on this build) failed:

::

    PASS setup_slack: worst setup slack 1.2 ps
    FAIL hold_slack: worst hold slack -1.2 ps

The spare script's own timing read +5.1 ps of hold, since it keeps the constraints that it read at the start. Read again, the port budgets count from another reference pin, because the mean clock arrival of the registers that the constraints compute now takes in the 155 spare flops. The reference moved from u_net_if.gen_slot[1].data_q[488] (178.4 ps at FF) to u_get_tracker.queue_remote_q[123] (173.3 ps), so every input arrives 5.1 ps earlier, and the host inputs into u_host_if's slots, which had 5.4 ps of hold at FF, kept 0.2 ps (-1.2 ps at SS). Sign-off read +2.3 ps on the same layout.

The routed timing ECO's hold margin went from 8 to 12 ps, which covers that shift with the 3 ps by which the flow's extraction can read hold better than sign-off.

Second layout
-------------

The second layout is of 24178d1, which changes only that margin. Placement and the tree are those of the first layout, so the tree stage reads the same -1.3 ps and 8,174 tracks. The routed ECO added 695 more hold cells (7,677 against 6,982).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final layout
     - With its spares
   * - Routed setup and hold, flow's extraction
     - +2.2 and +2.9 ps
     - +1.8 and +2.9 ps
   * - Cells, SLVT share
     - 128,010, 22.5%
     - 130,025, 22.2%
   * - Sign-off setup at SS, TT, FF (``--only slack,electrical,frozen,goals``)
     -
     - +6.2, +79.9, +120.4 ps
   * - Sign-off hold at SS, TT, FF, both modes
     -
     - +8.5, +11.1, +1.5 ps
   * - Frozen check
     -
     - 8 of 8, 155 clock-tree and 155 logic changes, all of spare_* cells

The worst hold at FF is bank 3's write_data_q[183] into the wd_in[183] pin of a data macro, whose view is typical only, and at SS and TT a scan input path into u_store_buffer.older_index_q[264]. The worst setup on the flow's extraction is in the store buffer's entry state. Sign-off's hold at FF is 0.8 ps thinner than on the first layout (+2.3 ps), on a macro input path that the flow's extraction reads at +2.9 ps; the cause of the difference was not traced.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 1f2cde8 with build/ empty, at 8 threads, in 9,084 s (2:31:24), beside a CI trial for its first 26 minutes. The rebuilt layouts gave the figures of the second layout above. Every project check passed, among them check-flow with the two pending rows open, check-final (+2.2 and +2.9 ps), the clock report (34.2 and 316.2 ps at SS, 29.3 and 212.2 ps at FF, and with the spares 38.1 and 320.2 ps at SS), equiv and spares-equiv (EQUIVALENT), the scan shift (64 of 64 chains) and the reset check, and the views' abstract check. Sign-off:

::

    PASS  frozen       8 of 8 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 596 s
    PASS  coverage     3 of 3 items passed, 605 s
    PASS  equiv        6 of 6 items passed, 972 s
    PASS  bench        16 of 16 items passed, 1058 s
    PASS  power        4 of 4 items passed, 1251 s
    PASS  electrical   13 of 13 items passed, 1356 s
    PASS  slack        45 of 45 items passed, 1363 s
    PASS  rtl          7 of 7 items passed, 1502 s
    PASS  ir           2 of 2 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 4162 s
    PASS  mutants      2 of 2 items passed, 4374 s
    PASS  sdc          21 of 21 items passed, 7811 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_host_req_per_cycle=1 bench_fill_per_cycle=1 bench_banks=4 bench_store_req_per_cycle=1 bench_load_hit_cycles=7 synth_cells=1.0053e+05 die_area_um2=75369 ... power_mw=320.1 ... setup_slack_ns=0.006152 hold_slack_ns=0.001451
    SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r53 release run)
     - 2.0 (r55)
   * - Setup at SS, TT, FF (func)
     - +10.0, +97.0, +139.6 ps
     - +6.2, +79.9, +120.4 ps
   * - Hold at SS, TT, FF (both modes)
     - +9.6, +9.0, +3.1 ps
     - +8.5, +11.1, +1.5 ps
   * - Static drop VDD, VSS; power at TT
     - 2.12%, 2.43%; 315.2 mW
     - 2.13%, 2.44%; 320.1 mW
   * - Cells after synthesis; in the layout
     - 97,617; 125,669
     - 100,569; 130,025
   * - Coverage, lines and branches; mutants
     - 99.2%, 99.0%; 29 of 30, 20 of 20
     - 99.6%, 99.4%; 29 of 30, 20 of 20
   * - Frozen: added, removed, resized, moved; nets
     - 2,015, 0, 0, 0; 450
     - 2,015, 0, 0, 0; 465

The rtl check again rests 7 of 96,942 compare points on 20,000 random cycles (u_get_tracker.spare_q and u_store_buffer.open_count_q); the equiv check proved all 29,734 registers against the synthesis. The worst clock slew is 57.2 ps at TT, at spare_r00_c06_flop's clock pin, against 60 ps. DRC ran on 160 of the 800 windows, and LVS traced metal to the cells' pins without device extraction. The CI trial, .ci/run on a clean clone of 1f2cde8 with an empty environment, passed in 1,572 s.

Not run: a release run with ``--release``, and the views' comparison with flat timing on this build (it ran on the main build of the same commit: within 0.7 ps at 66 port figures).

