r49: the 1.0 layout rebuilt, its worst paths, and the time of the constraint audit
==================================================================================

r49 rebuilt release 1.0 from 738aa3e on a new machine of the same kind, with build/ empty: ``make gds`` at the flow's 8 threads. The layout is that of r48: 4,223 tracks of overflow after the tree, 479 and 5 cells added by the two ECO rounds, and the same slack at every stage. Sign-off then timed it with ``signoff run signoff/stpw.toml -j 4 --only slack,electrical`` (537 s), and ran the constraint audit alone with ``--only sdc,constrained,exceptions,clocks``.

Worst paths
-----------

::

    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        45 of 45 items passed, 537 s
    figures: period_ns=0.709 setup_slack_ns=0.015892 hold_slack_ns=0.003012

These equal r48's setup_slack_ns and hold_slack_ns in runs/signoff.csv. The slack items give the worst path of each check:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - +15.9 ps
     - u_req_pipe.s1_match_open_q[57] to raddr_in[5] of u_store_buffer.gen_data[5].u_data.u_macro (an estimate: the typical-only view of the macro)
   * - setup/func/TT, FF
     - +97.4, +139.6 ps
     - net_cmd_ready to u_get_tracker.state_q[46]
   * - setup/shift/SS, TT, FF
     - +3,367.3, +3,551.1, +3,651.1 ps
     - ring_in_frame to u_ring_station.ring_out_data_q[0], hold_addr_q[2] and hold_addr_q[6]
   * - hold/func and hold/shift, SS
     - +8.3 ps
     - host_req_data[405] to u_host_if.gen_slot[2].data_q[405]
   * - hold/func and hold/shift, TT
     - +9.5 ps
     - net_rsp_tag[4] to u_net_if.gen_slot[1].tag_q[4]
   * - hold/func and hold/shift, FF
     - +3.0 ps
     - net_rsp_data[112] to u_net_if.gen_slot[2].data_q[112]
   * - removal/shift, SS, TT, FF
     - +46.1, +28.1, +19.6 ps
     - ring_rst_n to u_ring_reset.async_stage2_q

The README and the r47 and r48 records had given +31.1, +160.3 and +224.6 ps as the func setup of each corner, which are the scan_en paths into the ring station, and the shift removal figures as shift hold. Both are corrected.

Constraint audit
----------------

On another machine of the same kind, about half as fast (DRC 8,359 s against 3,787 s in r48), a clean ``make signoff`` of 738aa3e measured every figure of r48, but the audit of func at SS ran past its 180 minutes (patience 3 on the 60-minute default), and sdc, constrained, exceptions and clocks ended ERROR. In r48 the sdc check took 6,042 s.

The audit runs on one thread for each mode and traces the paths from every port twice, before and after the exceptions, one port at a time: 2,533 ports. The effective constraints hold 8,464 lines, mostly the delay of each port with its reference pin, and every trace warns once that core_clk and ring_clk have no common period. A first form of scripts/profile_port_paths.tcl, not committed, timed the same path search on the r49 layout at SS, from 22 ports, with three versions of the functional constraints. It read sign-off's own copy of the layout and its SS extraction:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Search from one port
   * - As committed
     - 1.0 to 2.3 s, about 1.1 s for a data bit
   * - Port delays on the clock alone, with no reference pin
     - the same
   * - ring_clk at 4,254 ps (six core periods), so that the clocks have a common period and the warning goes
     - the same

So the time goes into the search itself, about a second a port on this layout, and neither the reference pins nor the clocks' missing common period adds to it. Neither change times the same paths (the first moves every port budget off the mean clock arrival, the second times the ring at 235 MHz), and neither was kept. The constraints stay as they are. Run alone, with func and shift side by side, the audit took 4,489 s on this machine (sdc, constrained, exceptions and clocks, 21, 19, 3 and 16 items passed).

The committed script reruns the finding from the repository on the 1.0 layout of the build (build/flow/final.def, byte for byte the layout that sign-off read in r49). It extracts the wires as flow/views_parasitics.tcl does, which is sign-off's way, loads the LVT and SLVT libraries at SS, reads the constraints given by PROFILE_SDC and times the search from the six named ports and every 400th input port in sorted order. The two variants are made from the committed constraints by sed:

::

    export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 MACRO_NAMES="fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64"
    mkdir -p build/profile_ports
    sed 's/\[at_mean_arrival \(core\|ring\)_clk\]/[list -clock \1_clk]/' constraints/stpw_func.sdc > build/profile_ports/clock_only.sdc
    sed 's/-name ring_clk -period 4000 /-name ring_clk -period 4254 /' constraints/stpw_func.sdc > build/profile_ports/ring_period.sdc
    PROFILE_SDC=constraints/stpw_func.sdc openroad -no_init -threads 1 -exit scripts/profile_port_paths.tcl
    PROFILE_SDC=build/profile_ports/clock_only.sdc openroad -no_init -threads 1 -exit scripts/profile_port_paths.tcl
    PROFILE_SDC=build/profile_ports/ring_period.sdc openroad -no_init -threads 1 -exit scripts/profile_port_paths.tcl

Run side by side on the r51 build of 1.0, the three took 281, 226 and 271 s, of which 118, 68 and 113 s went into reading the constraints and the first update. The search from an ordinary port took 1.1 to 2.5 s in every version (net_cmd_ready 1.3, 1.9 and 2.0 s; host_cpl_ready 2.5, 2.3 and 2.1 s), with no pattern across the versions, a little more than the first form's since the runs shared the machine. The search from core_clk, and from the port searched right after it, took about 25 s in every version; the first form showed the same pair (22 and 21 s), which the table above leaves out. The warning about the missing common period comes once a search with the committed constraints only. The finding stands: neither the reference pins nor the common period changes the time of the search.

signoff/stpw.toml and signoff/stpw_eco1.toml set patience 5, which gives each tool 300 minutes: a machine twice as slow needs 150 to 200 minutes for the audit, from its 4,489 s alone in r49 and its 6,042 s beside the other checks in r48. No run on such a machine has shown it yet.
