r59: layout of the 2.2 RTL
==========================

r59 is the first layout of the RTL of ab867f0, in which an update-mode put whose line its stores found only in a live get owes no cache update, and the update path through S0 is gone. It ran the flow in the development build, at 8 threads, from synthesis through the spare stage.

Cause and mend
--------------

In 2.1 such a put still queued an update that entered S0 ahead of the host. Updates passed one at a time, and while they waited S0 took one every other cycle, so stores to lines whose gets were live were taken at 0.63 to 0.95 requests per cycle (``+test=live_get_store_rate``). A store entry stays live while a get of its line is live (rule 3 of "stpw specification", Ordering rules), so that get's fill lays the entry's bytes over the line, or a store that meets the merge cancels the install. The update was never needed. A put now owes one only where its last store hit, and its put slot writes it as before. The update queue, the update source of S0, the S3 and S4 update stages, the write-back register, its read of the store data and the entry's cached flag are removed.

Synthesis gives 104,159 cells, 31,092 of them registers (2.1: 109,071 and 31,960).

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (r59)
     - 2.1 (r58)
   * - Starting utilization
     - 64.7%
     - 65.9%
   * - Global-route overflow
     - 5,053 tracks
     - 6,486 tracks
   * - Setup behind the tree (estimate)
     - +2.0 ps
     - +2.8 ps
   * - Routed setup and hold, check-slack
     - +8.0 and +16.0 ps
     - +5.6 and +7.4 ps
   * - With the spares, spares-check-slack
     - +7.9 and +11.8 ps
     - +6.2 and +6.3 ps

The first pass failed check-slack at -1.5 ps, on the paths from net_cmd_ready into u_net_if.cmd_data_q[488] and u_get_tracker.state_q[44], while the routed ECO had read +8.1 ps on the same layout::

    worst slack max 8.1                                   (flow/eco.tcl, end of the second round)
    setup wns -1.5 ps, tns -2 ps                          (check-slack)
    FAIL setup_slack: worst setup slack -1.5 ps

The port budgets count from the register whose clock arrival is nearest the mean. The ECO read the route stage's SDC, whose reference register had been chosen after the clock tree, and the timing report chose its own before extraction, on bare pins. Each was several picoseconds off the routed mean, in opposite directions. The ECO now sources the project's SDC again on the extracted wires (c5aced9), and the report reads the constraints again once its parasitics are in (13c0efd). Both then read +8.0 ps, and sign-off's slack check alone on the layout with its spares read +11.3 ps of setup and +10.3 ps of hold (``signoff run signoff/stpw.toml --only slack``). test-check-slack passes its eight bad inputs with the new report.

check-route, check-rules, check-gates and report-clock passed (skew 44.0 ps at SS and 39.2 ps at FF, insertion 341.8 and 234.5 ps). The spare plan gives 155 groups, 52 of them moved off a macro by up to 5.67 um, and spares-check-spares found every standard cell within 24.4 to 30.7 um of a spare of each kind (the flop's 30.7 um against the plan's 33 um).

The bench and sign-off's mutants check ran on this RTL with the bench of 76f135f before the layout: every one of the twelve sign-off runs passed in the simulator, and the mutants check caught 29 of 30 and 20 of 20, with survivor 9, the known equivalent, left.

Not run in r59: the whole sign-off, which the closing run makes on a clean clone.
