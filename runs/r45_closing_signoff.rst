r45: closing run, make signoff on a clean checkout
=================================================

The closing run built commit 80a7c87 from a clean clone, with build/ empty, at the flow's default of 8 threads: ``make signoff SIGNOFF_ARGS="--record --release"``. The target ran every project check and built the views, and then the sign-off command refused the two options together ("SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"). The sign-off run was started again alone on the same build, as ``signoff run signoff/stpw.toml -j 4 --record``. No release run was made. The layout is the r42 layout exactly: the same restitch, clock tree, overflow and slack figures.

Project checks
--------------

Every project check passed but the equivalence check, which signoff/pending lists (see "stpw verification", section "Equivalence").

::

    make signoff: check-floorplan
    PASS utilization: 62.1% (cells 16809 um2, macros 28544 um2, core 73064 um2), target 62%
    PASS outline: die 241.244 x 312.417 um (75369 um2, at most 75500), core 237.17 x 308.07 um, height over width 1.299, as in the settings
    PASS macro_orientation: 35 macros, 4 banks flush with their edges, pin edges toward their channels
    PASS pins: 2533 pins on their edges and layers
    PASS scan_chains: 64 chains of 236 to 436 flops, 27681 scan flops in all
    make signoff: check-flow
    OPEN global_route_overflow: 3805 tracks of overflow (listed in signoff/pending)
    PASS setup_slack: worst setup slack 4.7 ps
    PASS hold_slack: worst hold slack 7.2 ps
    PASS slvt_share: SLVT 23.8% of the cells, limit 28%
    make signoff: check-route
    PASS route_violations: 0 violations left by the router        (detailed route and both ECO rounds)
    PASS antenna_violations: 0 nets and 0 pins over the antenna ratio
    make signoff: check-rules
    PASS clock_trunks: 0 faults: 0 segments below M5 and 0 unrouted nets among 690 trunk nets (1880 leaf nets)
    PASS reserved_tracks: 0 wires or vias on the 1257 reserved M7 tracks, 0 of signal and clock nets, 0 of the supply
    make signoff: check-final
    setup wns 8.5 ps, tns 0 ps
    hold worst slow 19.8 ps
    hold worst fast 9.4 ps
    cells 121513, area 19339 um2, SLVT 23.5%, hold delay cells 7307
    utilization 65.5% of the 73064 um2 core, with 28544 um2 of macros
    make signoff: report-clock
    PASS skew_slow: 33.8 ps between the registers (278.6 to 312.3 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_slow: 312.3 ps at the latest register, mean 294.4 ps, limit 380 ps
    macro offset at the slow corner: -16.9 to 8.6 ps ahead of the mean register, 52 of 52 macro clock pins
    PASS skew_fast: 25.8 ps between the registers (182.6 to 208.4 ps), limit 60 ps, 0 registers without arrival
    PASS insertion_fast: 208.4 ps at the latest register, mean 194.6 ps, limit 380 ps
    make signoff: equiv
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    make signoff: scan-shift
    PASS scan-shift: 64 of 64 chains shift (63 on core_clk, 1 on ring_clk), lengths 236 to 436 with polarity as their parity gives
    make signoff: reset-x
    PASS reset-x: no unknown control output in 88 core cycles in reset, 500 after release and 102 ring cycles checked
    make signoff: views
    PASS reserved_tracks: 0 faults: 0 obstructions over the 1257 reserved M7 tracks, 0 short of the die, 0 openings off them

The hold cells of this layout by class are those of r42 (4,393 hold-repair cells routed, 1,209 of them on scan inputs, against 16,971 in r39).

Sign-off
--------

The sign-off run (``signoff run signoff/stpw.toml -j 4 --record``, 7,644 s) ended:

::

    SIGNOFF FAIL stpw (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
    PASS  clocks       16 of 16 items passed, 7640 s
    PASS  exceptions   3 of 3 items passed, 7640 s
    PASS  constrained  19 of 19 items passed, 7641 s
    PASS  sdc          21 of 21 items passed, 7644 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  crossings    8 of 8 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 549 s
            note: compared only with scan_en = 0
    PASS  lvs          7 of 7 items passed, 761 s
    PASS  bench        15 of 15 items passed, 916 s
    PASS  coverage     3 of 3 items passed, 919 s
    PASS  parasitics   3 of 3 items passed, 1071 s
    FAIL  electrical   10 of 13 items passed, 1071 s
            fail slew/func/SS: 1 pins over; worst hold59902/Y 0.3507 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold59902/Y 0.3507 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[38], scan_out[63]
    PASS  slack        45 of 45 items passed, 1076 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeregfile_32x46 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1076 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 1136 s
            note: compared only with scan_en = 0
            note: not a full proof: 7 of 90813 compare points rest on 20000 random cycles (u_get_tracker.spare_q, u_store_buffer.open_count_q[0], u_store_buffer.open_count_q[1] and 4 more)
    PASS  macros       19 of 19 items passed, 1608 s
    PASS  power        4 of 4 items passed, 1902 s
    PASS  routing      6 of 6 items passed, 2217 s
    PASS  ir           2 of 2 items passed, 2322 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  gatesim      22 of 22 items passed, 2886 s
    PASS  drc          3 of 3 items passed, 4580 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4910 s

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +11.8 ps (scan_en to u_ring_station.ring_out_frame_q SE)
     - +92.8 ps
     - +130.0 ps
   * - Setup, shift
     - +3,439 ps
     - +3,592 ps
     - +3,675 ps
   * - Hold, func and shift
     - +19.6 ps
     - +15.2 ps
     - +6.4 ps (write_data_q[233] to a data macro's wd_in)

Static drop 2.43% on VSS and 2.12% on VDD, power 312.9 mW at TT, 93,983 synthesized cells, cell area 19,339 um2, die 75,369 um2, coverage 99.143% of lines and 98.747% of branches, mutants 30 of 30 and 20 of 20. runs/signoff.csv holds the recorded figures. The worst functional setup at SS is on scan_en into a ring flop's scan enable, which the flow's own report after the tree leaves out, since it holds scan_en at 0.

Electrical failed on three items:

- scan_out[38] and scan_out[63] share the QN net of their chain's last flop with its logic, with no buffer between. The restitch after the clock tree connects a scan output port that has no buffer of its own straight to the new last flop (u_store_buffer.chunks_q[59] and u_ring_station.hold_data_q[54] here).
- hold59902, an HB1xp67 cell that the routed ECO's hold repair added, stands at x 50.7 um and pads a pin of u_store_buffer.gen_data[6] at x 102.1 um; its output slew is 350.7 ps at SS against 320 ps. The ECO repairs setup and hold but not slew.

A fix of both was tried on a copy of this build (r46): a BUFx2 for each scan output port that the restitch leaves without one (2 added), repair_design after the ECO's hold repair, and, once the sizer gave the split command gates ICGx8DC cells with 82 ps of setup, the DC clock gates barred from sizing. Both trials missed setup after the tree at the command register's gates (-7.1 ps, then -10.6 ps with 4,999 tracks of overflow) and were not routed or kept. The items stay in signoff/pending with this cause.

Not run: the release bars (--release, which the command takes only in a run of its own, against a record that this run wrote), and the whole run again after a fix.
