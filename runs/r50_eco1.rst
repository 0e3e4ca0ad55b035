r50: ECO 1 on the final 1.0 layout
==================================

r50 is the ECO that "ECO 1: event counters cleared by a ring write" plans, run by ``make eco1`` on the r49 build of 1.0: eco/eco1.tcl on the final routed 1.0 database, then the final reports, DEF and GDS of the ECO layout. The script's first trials on the same build decided two things in it.

- With LVT gates on the 128 D pins, the worst path of the counters' increment, from u_net_if.gen_slot[2].tag_q through the dropped-response decode into u_window_table.rsp_dropped_q[31], was -0.4 ps on the flow's extraction (+5.1 ps for 1.0). The gates are SLVT, which gave +4.2 ps.
- The router moved wires of 1 to 23 nets of 1.0 to clear its own violations in each of eleven trials, a clock leaf net among them in six. Holding the decode's nets to M4 and above, routing the global route as if capacity had no limit, and marking the nets of 1.0 to be routed first and give way last made it no better, and none was kept. The first, with the new cells abutting logic in the rows of the counter flops, moved 6 nets. A price for each side on which a new cell abuts logic took that to 1. The script now takes an attempt back where a wire of 1.0 moves, prices the rows that it crosses for the new cells, and tries again, up to four times. It fails if a clock net moves.

The run that the layout rests on:

::

    [INFO FLW-0970] eco: 147 cells and 147 nets added to the netlist
    [INFO FLW-0971] eco: 288 nets to route
    [INFO FLW-0978] eco: attempt 1 moved 4 nets of 1.0: _004263_ _033482_ net3563 net45526
    [INFO FLW-0978] eco: attempt 2 moved 4 nets of 1.0: _019548_ _073432_ _075122_ net36629
    [INFO FLW-0978] eco: attempt 3 moved 2 nets of 1.0: _073432_ net15844
    [INFO FLW-0977] eco: nets of 1.0 that the router moved to make way: _073432_ net15844
    [INFO FLW-0973] eco: cells added 234 (147 logic, 87 fill), removed 140 (0 logic), resized 0, moved 0; nets rerouted 290
    worst slack max 2.5
    worst slack min 8.1
    [INFO FLW-0976] eco: the check of the result passed

No attempt moved none, so the fourth was kept. Sign-off's frozen check on it (``signoff run signoff/stpw_eco1.toml -j 4 --only slack,electrical,frozen,equiv,rtl``), against the targets of the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r50
   * - cells_added
     - 294 at most
     - 147 (sign-off leaves fill cells out; the script's own count is 147 logic and 87 fill)
   * - cells_removed
     - 588 at most
     - 0 (the script took out 140 fill cells)
   * - cells_resized, cells_moved
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - 302 at most
     - 290: the 288 nets whose pins change, and two nets of 1.0 that the router moved

Frozen kept ports, pins, pin order, outline, clock tree and placement with 0 changes. Equivalence with the synthesis of the patched RTL passed 6 of 6 items, and rtl 7 of 7, with 7 of 92,832 compare points resting on random cycles. ``make eco1-equiv`` proved the ECO's routed netlist EQUIVALENT to the patched RTL in 30 s.

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - 1.0 (r49)
     - ECO (r50)
   * - func setup SS, TT, FF
     - +15.9, +97.4, +139.6 ps
     - +10.2, +97.3, +139.6 ps
   * - func hold SS, TT, FF
     - +8.3, +9.5, +3.0 ps
     - +10.8, +9.5, +3.0 ps
   * - shift setup SS, TT, FF
     - +3,367.3, +3,551.1, +3,651.1 ps
     - +3,367.6, +3,551.0, +3,651.2 ps
   * - shift hold SS, TT, FF
     - +8.3, +9.5, +3.0 ps
     - +10.8, +9.5, +3.0 ps
   * - Electrical
     - 13 of 13
     - 13 of 13

The worst func setup at SS is now a counter's increment, u_net_if.gen_slot[2].tag_q[5] to u_window_table.put_err_q[13], through the new gate. The ECO's own checks passed: route (0 violations, unrouted nets, wiring faults and antennas), final report (setup +2.5 ps and hold +5.0 ps on the flow's extraction, 123,654 cells, SLVT 17.8%), clock (skew 33.0 and 31.0 ps, insertion 317.0 and 215.5 ps at SS and FF, as in 1.0), rules, scan shift (64 of 64 chains) and reset (no unknown control output).

The script's own check of the result was seen to fail on the first trial, on the -0.4 ps of setup. ``make test-eco1-check`` sees it stop on two damaged start databases, one with a counter flop renamed and one with the QN pin of cfg_valid_q unhooked, before it writes a database.
