r47: egress queues, the gate split removed, and the electrical misses of r45
=============================================================================

r47 is a series of layouts in build/ at 8 threads, each from the stage that its change touched, judged by the flow's checks and by ``signoff run signoff/stpw.toml --only slack,electrical`` and ``--only equiv,rtl`` on the final layout. The last of them, r47c, is the layout of commit 017d918, whose views were committed from it.

Clock gate enables
------------------

In r45 the ready inputs of both egress ports reached clock gate enables within the cycle, and the layout met setup after the tree only by splitting the seven port-fed gates into copies beside their registers. That split moved with small changes elsewhere (r46) and left ``make equiv`` INCONCLUSIVE, since the checker pairs no register behind a copy. The RTL now takes a completion or a command on registered state alone and keeps an egress register without a clock gate at each pin, on whose data multiplexer the ready input acts ("stpw specification", section Egress queues, and rows E1 to E7 of "Design review"). The layout no longer splits gates.

``make check-gates`` reports the worst setup path into every clock gate enable. On the synthesis of r45:

::

    port_fed u_host_if.gen_queue[0].u_queue_gate.u_icg/ENA                    259.5  from host_cpl_ready
    port_fed u_host_if.gen_queue[1].u_queue_gate.u_icg/ENA                    255.1  from host_cpl_ready
    port_fed u_host_if.gen_queue[2].u_queue_gate.u_icg/ENA                    259.6  from host_cpl_ready
    port_fed u_host_if.gen_queue[3].u_queue_gate.u_icg/ENA                    245.2  from host_cpl_ready
    port_fed u_host_if.u_egress_gate.u_icg/ENA                                278.8  from host_cpl_ready
    port_fed u_net_if.u_command_gate.u_icg/ENA                                171.6  from net_cmd_ready
    port_fed u_net_if.u_data_gate.u_icg/ENA                                   189.6  from net_cmd_ready
    gates 154, enables reached from data input ports 7
    FAIL a data input port reaches a clock gate enable

On r47c, after synthesis and after the clock tree:

::

    gates 221, enables reached from data input ports 0
    PASS no data input port reaches a clock gate enable
    gates 221, enables reached from data input ports 0
    PASS no data input port reaches a clock gate enable

    u_rsp_merge.u_put_field_gate.u_icg                                   1      28.0  u_req_pipe.s1_region_fault_q$_DFF_P_/QN
    gen_bank[2].u_bank.u_write_gate.u_icg                                1      30.3  u_rsp_merge.serve_index_q[3]$_DFFE_PP_/QN
    u_host_if.gen_queue[1].gen_slice[5].u_queue_gate.u_icg              29      37.7  u_rsp_merge.serve_index_q[0]$_DFFE_PP_/QN
    u_net_if.u_held_data_gate.u_icg                                      1     149.4  u_net_if.drain_count_q[5]$_DFFE_PP_/QN

The lower lines are the tightest enables after the tree (register count at the gate's output, slack in ps at SS, start of the worst path). The routed netlist holds the RTL's 221 gates, and ``make equiv`` proved it EQUIVALENT to the RTL (exit 0, 27 s).

Setup after the tree
--------------------

With scan_en timed in the functional mode as sign-off times it, the first layout of the new RTL missed by 47.3 ps on scan_en into the ring station's flops. Their bound of one core period counts from the core flops' mean clock arrival (306 ps) at the port, so only about 230 ps were left to cross the die from the south edge. scan_en now enters on the north edge beside the ring station. The worst path then became net_cmd_ready into the store buffer's 64 entry states, which the store buffer now takes through a register of its own (row E4). Last, a setup pass after the tree's hold repair, as the routed ECO has, won back what the hold buffers on input ports cost.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup after the tree, SS
     - Worst path
   * - r45
     - (scan_en held at 0 by the flow's report)
     - +4.7 ps
     - host_cpl_ready to u_host_if.gen_queue[0].u_queue_gate.u_icg_split27 ENA
   * - r45
     - report timed as sign-off
     - -14.7 ps
     - scan_en to u_ring_station.frame_data_q[6] SE
   * - r47a
     - egress queues, no gate split, scan_en on the south edge
     - -47.3 ps
     - scan_en to u_ring_station.frame_data_q[18] SE
   * - r47a
     - scan_en on the north edge
     - +1.2 ps
     - net_cmd_ready to u_store_buffer.state_q[24]
   * - r47b
     - transfer strobe registered in the store buffer
     - -2.9 ps
     - net_rsp_tag[7] to u_get_tracker.responded_q[12]
   * - r47b
     - setup pass after the tree's hold repair, which repairs missed endpoints alone
     - +12.8 ps
     - u_store_buffer.check_index_q[3] to check_pick_index_q[0]

Electrical misses
-----------------

The restitch after the tree now gives each scan output port that lost its buffer one of its own beside the pin. The routed ECO repaired hold without a slew check, and r47b, with the ECO of r45, broke the slew limit on 12 hold buffers (up to 490 ps against 320) and the capacitance limit on 3. The ECO now repairs hold only where it is missed, at a margin of 8 ps, and then repairs the slew, capacitance and fanout limits (r47c). The hold margin was 5 ps, and the flow's extraction read the worst FF hold 3.1 ps better than sign-off did (4.4 against 1.3 ps, r47b).

::

    r47b  FAIL  electrical   3 of 14 items passed, 835 s
            fail slew/func/SS: 12 pins over; worst hold62923/Y 0.49 ns (at most 0.32), hold62927/Y 0.4706 ns (at most 0.32)
            fail capacitance/func/SS: 3 pins over; worst hold62923/Y 25.9 fF (at most 23.04), hold62927/Y 24.88 fF (at most 23.04)
            fail pending/port_buffers: nothing fails under the pending row stpw:electrical:port_buffers: remove the row
    r47c  FAIL  electrical   13 of 15 items passed, 751 s
            fail pending/port_buffers: nothing fails under the pending row stpw:electrical:port_buffers: remove the row
            fail pending/slew*: nothing fails under the pending row stpw:electrical:slew*: remove the row
    r47c  PASS  slack        45 of 45 items passed, 753 s

Both rows were then taken off signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r47b (ECO of r45)
     - r47c
   * - Sign-off setup, func SS, TT, FF (r47b and r47c: the scan_en paths into the ring station only, see below)
     - +11.8, +92.8, +130.0 ps
     - +32.2, +159.9, +225.4 ps
     - +31.1, +160.3, +224.6 ps
   * - Sign-off hold, func SS, TT, FF
     - +19.6, +15.2, +6.4 ps
     - +13.3, +15.7, +1.3 ps
     - +8.3, +9.5, +3.0 ps
   * - Cells added by the two ECO rounds
     - 1,660
     - 2,389
     - 484
   * - Slew and capacitance misses
     - 1 and 0
     - 12 and 3
     - 0 and 0
   * - make equiv
     - INCONCLUSIVE
     - EQUIVALENT
     - EQUIVALENT

Correction, from r49: the r47b and r47c setup figures in this table are those of the scan_en paths into the ring station, not the worst of each corner. The worst func setup of the r47c layout, which r48 and r49 rebuilt exactly, is +15.9, +97.4 and +139.6 ps at SS, TT and FF (runs/r48_closing_signoff.rst).

What the layout adds
--------------------

``make report-growth`` counts the cells of each stage by the kind that the tool's names give, and the unit of the first named cell that each added cell drives. The 97,692 cells of the synthesized netlist became 123,507 in r47c (without taps, fill and decaps), against 121,513 from 94,018 in r45.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in r47c
     - Stage that added them
     - Largest units
   * - Setup repair buffers
     - 17,414
     - placement (17,723, of which the tree stage removed 309)
     - u_rsp_merge 3,762, gen_bank 3,352, u_store_buffer 3,319
   * - Setup repair, rebuilt logic
     - 2,928, in place of 3,645 synthesized cells
     - clock tree stage
     - u_store_buffer 578, u_get_tracker 380
   * - Hold cells
     - 3,456
     - clock tree stage 2,972, routed ECO 484
     - gen_bank 1,386 (macro inputs), u_store_buffer 815, u_net_if 625
   * - Clock tree buffers
     - 2,580
     - clock tree stage
     - u_store_buffer 1,407, gen_bank 274, u_host_if 215
   * - Port buffers
     - 2,387
     - placement
     - output ports 1,202, u_host_if 644, u_net_if 522
   * - Design rule repair
     - 659
     - placement (1,125, of which the tree stage removed 466)
     - u_rsp_merge 232, u_host_if 172, ports 72
   * - Ties
     - 36
     - floorplan
     -

The repair's default hold repair also pads endpoints that meet the margin, against coupling and variation that no constraint of the block sets. It now repairs missed endpoints alone, at both stages. In trials on copies of the r45 databases that took the ECO's hold cells from 1,660 to 103 and the tree stage's from 2,579 to 2,227. The repair's cures against crosstalk touched 2 nets at placement. A layout with them turned off (r47d, by the place-and-route tool's own setting at the floorplan) came out different throughout: overflow 5,298 tracks, +2.3 ps after the tree, and -6.8 ps of hold at FF after the second ECO round on the flow's extraction, for 675 fewer cells. The cures were left on. The repair's routing allowance on slew and capacitance limits has no switch and was not split out. No default fanout or wire length limit is set.

What was not done
-----------------

The floorplan attempt on congestion, the inner data columns mirrored, was not made. Overflow after the tree is 4,223 tracks (3,805 in r45), and the pending row stands. r47d was not judged by sign-off. The models were compared with flat timing on r47c separately (make compare-views).
