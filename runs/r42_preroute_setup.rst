r42: setup after the clock tree, from the response-tag join and the clock gates
===============================================================================

After the clock tree of r39 the placement estimate missed setup by 27.0 ps at SS, and the routed ECO met it only by clocking three cells later. Two classes of path bound, both from input ports, whose budget is counted from the mean register arrival:

::

    u_req_pipe.s2_joinable_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  920.1  947.1  -27.0 (VIOLATED)
    u_net_if.u_command_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)      795.2  821.9  -26.8 (VIOLATED)
    u_net_if.u_data_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)         794.9  812.1  -17.1 (VIOLATED)
    u_store_buffer.open_count_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 938.0  952.8  -14.8 (VIOLATED)
    u_store_buffer.state_q[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  916.5  928.2  -11.7 (VIOLATED)

- net_rsp_tag[5] reached s2_joinable_q through twelve cells: the tag decode, the compare with every get entry, the match with the S1 hit vector and the joinable reduction. The capturing register was clocked at 249 ps, 48 ps before the mean.
- net_cmd_ready reached the enable of the command register's clock gate, which clocks 154 registers. The tree builder put the gate four levels from the root, where its clock arrived at 154 ps against about 297 ps at the registers, and the gate's setup time of 43 ps came on top.

Fixes
-----

- RTL (finding C1 in "Design review"): S1's join decision no longer looks at the port. The response that the port takes at an edge is compared with the get entry that S2 holds after that edge (a compare of five bits and the entry's issued state) and kept for one cycle in s2_responded_q, which S2 reads beside s2_joinable_q. The load joins at exactly the edges at which it joined before. The pipeline assertion "S2 get entry state out of step" now checks the joinable value that S2 uses, and the full testbench passed (lock, design and bench in sign-off). The ordering rules are unchanged, so the protocol models were not run again.
- Layout (finding C2): before the clock tree, every clock gate whose enable starts at an input port and that clocks more than 16 registers is split into gates of at most 16 registers, each placed among its group (flow/clock_gates.tcl). Seven RTL gates qualify: the command and data gates of the network interface and the five queue and egress gates of the host interface. The first trial, with groups of 64, left the command gates at 198 ps behind three leaf buffers and upsized to ICGx8DC, whose setup time is 82 ps, and still missed by 21.9 ps. With groups of 16 each gate drives its registers directly.
- The same split written into the RTL instead, a gate for every 16 bits of the seven registers (r42b), left the gates where the placer put them, and the sizer gave several of them ICGx8DC cells with 82 ps of setup time: -4.3 ps after the tree at gen_remote_slice[1] of the command register, and 7,627 tracks of overflow. It was not kept, and the RTL keeps one gate for each register.
- The flow's timing reports hold scan_en at 0 in the functional mode and judge the shift mode on its own constraints. The flow's constraints leave scan_en free so that repair sees the shift paths, and the only path that missed then was scan_en into the ring_clk flops' scan enables (-30.8 ps). That was a wrong reading: sign-off times those paths in func too, and met them by +11.8 ps at SS in r45, its worst functional setup. The flow's check therefore does not see them, which is listed as a weakness.
- The routed ECO no longer clocks cells later. With the fixes above, the only cells that its rule still picked were 13 ring_clk flops on that scan_en path, so the rule was removed.

Scan chains restitched after the tree (r40) went into the same build. The figures come from the flow's own reports: make report-cts (placement estimate after the tree, SS and FF), make report-final (the final database on its extracted wires), make report-clock and scripts/hold_cells.tcl. r42a is the build with the two fixes alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - r42a
     - r42
   * - Setup WNS after the tree, SS, func
     - -27.0 ps
     - +4.5 ps
     - +4.7 ps
   * - Setup TNS after the tree
     - -0.413 ns
     - 0
     - 0
   * - Worst hold after the tree, SS and FF
     - 10.8 ps, 8.9 ps
     - 9.4 ps, 7.3 ps
     - 9.1 ps, 7.2 ps
   * - Cells after the tree, HB cells
     - 128,917, 16,964
     - 130,428, 16,497
     - 119,853, 5,632
   * - Global-route overflow
     - 5,173 tracks
     - 3,851 tracks
     - 3,805 tracks
   * - Detailed route and both ECO rounds, violations
     - 0
     - 0
     - 0
   * - Final setup and hold (flow extraction), SS and FF
     - +0.1 ps, +9.8 ps
     - +7.5 ps, +9.7 ps
     - +8.5 ps, +9.4 ps
   * - Final cells, area, SLVT (no taps, fill or decaps)
     - 134,911, 20,000 um2, not counted
     - 140,161, 20,383 um2, 20.1%
     - 121,513, 19,339 um2, 23.5%
   * - Final utilization
     - not counted
     - 67.0%
     - 65.5%
   * - Register skew and insertion, SS
     - 43.2 ps, 321.5 ps
     - 34.5 ps, 312.7 ps
     - 33.8 ps, 312.3 ps
   * - Register skew and insertion, FF
     - 28.8 ps, 211.8 ps
     - 25.5 ps, 207.6 ps
     - 25.8 ps, 208.4 ps
   * - Cells clocked later by the ECO
     - 3
     - 13 (scan_en path)
     - 0

In r42 the gates were split as follows, and the ECO's two rounds inserted 1,536 and 124 hold buffers and found 36 and 2 setup endpoints to repair.

::

    [INFO FLW-0971] clock gates: 7 split by their registers: u_host_if.gen_queue\[0\].u_queue_gate.u_icg (522 registers, 42 gates), ...
      u_net_if.u_command_gate.u_icg (154 registers, 16 gates), u_net_if.u_data_gate.u_icg (512 registers, 32 gates)
    [INFO FLW-0979] restitch: 64 chains, lengths 236 to 436, leaf changes 21113 before and 1823 after, flop to flop distance 95118 um before and 93027 um after, 89 buffers removed

The worst endpoints after the tree in r42a, all met:

::

    u_store_buffer.check_pick_valid_q$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  937.3  932.8    4.5 (MET)
    u_get_tracker.spare_q$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)          930.7  923.5    7.1 (MET)
    u_req_pipe.s1_invalid_q$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)        918.7  910.3    8.4 (MET)

Hold cells by class in r42 (scripts/hold_cells.tcl; worst hold slack over the class's endpoints, FF and SS):

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Routed
   * - scan_input
     - 772 cells, 11.0 ps, 33.6 ps
     - 1,209 cells, 14.2 ps, 37.0 ps
   * - sram_input
     - 1,144 cells, 19.2 ps, 74.1 ps
     - 1,384 cells, 15.0 ps, 63.7 ps
   * - port_register
     - 773 cells, 9.2 ps, 17.8 ps
     - 1,686 cells, 10.2 ps, 23.1 ps
   * - register
     - 44 cells, 13.1 ps, 36.8 ps
     - 114 cells, 17.4 ps, 40.5 ps
   * - All hold-repair cells
     - 2,733 (186.7 um2)
     - 4,393 (283.8 um2)

The 6,480 macro input pins have a worst hold slack of 9.7 ps at FF on the routed wires, and 1,384 delay cells pad 1,340 of them. The earlier branch for the macro clock pins (finding R11) would move those pins' clock by about 23 ps at FF and make most of them need padding, so it is not built (see r40 for the count).

On the r42 build the shift simulation passed on 64 of 64 chains, reset-x found no unknown control output, and the route and rule checks passed. Sign-off's equiv and rtl checks (``signoff run --only equiv,rtl``) passed on its routed netlist, 6 of 6 and 7 of 7 items, with 7 of 90,813 rtl compare points resting on random cycles. The project's equivalence check (make equiv) proved the placed netlist EQUIVALENT, before the gates are split, and ended INCONCLUSIVE (exit 2) on the routed one, in both of the checker's ways of pairing registers, with copied gates allowed: it pairs no register behind a copy of a split gate. That check stays listed in signoff/pending. The whole sign-off was not run on r42; the closing run covers it. The SLVT share after the tree rose from 18.7% to 21.7% with the two fixes and to 23.8% with the restitched chains, under the 28% limit. Its cause was not traced.
