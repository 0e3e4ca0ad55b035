r57: closing run of the 2.1 layout and the hold margin of the routed ECO
=======================================================================

r57 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 6c5fe82 with build/ empty, at 8 threads. The views of that layout (cc5d6bd, views only) were pulled into the clone before the sign-off stage, since the clone had been started before they were committed. The flow, the spare stage and the views gave layout c of r56 again exactly: the same overflow (6,486 tracks), setup behind the tree (+2.8 ps), routed slack (+5.7 and +5.3 ps, and +6.4 and +2.2 ps with the spares), and views equal to the committed ones (rebuilt 5 of 5). Every project check of both layouts passed, the floorplan check with its utilization row open as signoff/pending lists it.

Sign-off of layout c
--------------------

::

    PASS  electrical   13 of 13 items passed, 1265 s
    FAIL  slack        43 of 45 items passed, 1272 s
            fail hold/func/FF: -0.001402 ns (at least 0), host_req_addr[28] to u_host_if.gen_slot[2].addr_q[22]$_DFF_P_/D; 2 of 102520 endpoints miss, by 0.001647 ns in all
            fail hold/shift/FF: -0.001402 ns (at least 0), host_req_addr[28] to u_host_if.gen_slot[2].addr_q[22]$_DFF_P_/D; 2 of 70581 endpoints miss, by 0.001647 ns in all
    PASS  mutants      2 of 2 items passed, 5095 s
            note: survivor 9 (all): rtl/stpw_net_if.sv:172: u_net_if.cmd_valid_q stuck at 1 in 'put_taken && cmd_valid_q', in the logic of u_net_if.u_held_data_gate.enable

The two misses are host inputs into slot 2 of the host interface (host_req_addr[28] and host_req_data[2]). The port budgets count from the reference register u_host_if.gen_slot[0].data_q[301], clocked at 193.4 ps at FF, while slot 2's registers are clocked at 227.7 ps, so the port path needs about 34 ps of delay. The flow's extraction read +2.2 ps of hold on the layout with its spares, 3.6 ps better than sign-off.

Fix
---

The routed ECO's hold margin went from 12 to 16 ps (9c95737), which covers that difference as the margin of 12 ps covered the 5 ps move of the reference in r55. The flow was run again from synthesis, since the setting is an input of every stage (layout d).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout c (margin 12 ps)
     - Layout d (margin 16 ps)
   * - Routed setup and hold, flow's extraction
     - +5.7 and +5.3 ps
     - +5.6 and +7.4 ps
   * - With the spares
     - +6.4 and +2.2 ps
     - +6.2 and +6.3 ps
   * - Hold delay cells, cells of the final layout
     - 7,436, 140,457
     - 12,053, 145,074
   * - Sign-off setup at SS, TT, FF, func
     - +10.3, +96.6, +134.7 ps
     - +10.0, +93.3, +136.0 ps
   * - Sign-off setup at SS, TT, FF, shift
     - +3,483.3, +3,604.4, +3,670.3 ps
     - +3,482.5, +3,603.6, +3,670.6 ps
   * - Sign-off hold at SS, TT, FF, both modes
     - +7.3, +4.3, -1.4 ps
     - +11.4, +8.6, +1.3 ps

The whole sign-off of layout c ended ``SIGNOFF FAIL stpw (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record`` in 2 hours 38 minutes for the whole target, with power 324.7 mW (320.1 in 2.0), static drop 2.13% on VDD and 2.45% on VSS, 109,036 synthesized cells by its count, mutants 29 of 30 and 20 of 20, DRC (160 of 800 windows) and LVS passed. runs/signoff.csv holds the figures that it recorded.

On layout d, ``signoff run signoff/stpw.toml --only slack,electrical,frozen,clocks -j 2`` on the development build passed slack (45 of 45), electrical (13 of 13) and frozen (8 of 8). Its clocks check had not ended when the release landed, and a whole sign-off of layout d has not been run.

Views of layout d
-----------------

``make spares-compare-views`` on the development build first read the models up to 249.4 ps away from flat timing (net_cmd_ready setup at SS). The netlist view was that of layout b: the layout with its spares names its database as old (make -o), and the netlist rule followed only that database, so it was not written again for layouts c and d. The Liberty models, the LEF and the parasitics follow the DEF and were current, and the clean builds of r57 and CI write every view once. The netlist rule now also follows the DEF (flow/views.mk). With the netlist written again the models are within 0.4 ps of flat timing at each of the 66 port figures.

