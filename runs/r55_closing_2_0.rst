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

In 1.0 the tree stage read +12.8 ps. The new RTL adds about 2,900 cells, the placement is denser and global routing overflows by 8,174 tracks against 4,223. A trial with a setup margin of 6 ps in the repair after the tree (on a copy of this build) read -2.7 ps there and +2.0 ps routed, no better, so it was not kept. The routed layout meets setup, and the estimate behind the tree now stands in signoff/pending under its own key, tree_setup_slack. check-flow judges the estimate under tree_setup_slack and tree_hold_slack, and check-slack the routed layout under setup_slack and hold_slack, which no row of the estimate excuses.

Hold after the spare stage
--------------------------

CI's slack check of the layout with its spares (``make ci`` on this build) failed:

::

    PASS setup_slack: worst setup slack 1.2 ps
    FAIL hold_slack: worst hold slack -1.2 ps

The spare script's own timing read +5.1 ps of hold, since it keeps the constraints that it read at the start. Read again, the port budgets count from another reference pin, because the mean clock arrival of the registers that the constraints compute now takes in the 155 spare flops. The reference moved from u_net_if.gen_slot[1].data_q[488] (178.4 ps at FF) to u_get_tracker.queue_remote_q[123] (173.3 ps), so every input arrives 5.1 ps earlier, and the host inputs into u_host_if's slots, which had 5.4 ps of hold at FF, kept 0.2 ps (-1.2 ps at SS). Sign-off read +2.3 ps on the same layout.

The routed timing ECO's hold margin went from 8 to 12 ps, which covers that shift with the 3 ps by which the flow's extraction can read hold better than sign-off.

{{SECOND}}
