r43: hand-off views of the routed block
=======================================

The chip takes stpw as a hard block beside its PCIe controller. ``make views`` writes the views that the top needs from the final routed database into build/flow/views, and ``make views-commit`` copies the abstract and the three timing models into views/ at the repository's root, where signoff/stpw.toml compares them with the built ones ([[rebuilt]]). The rules are in flow/views.mk. The views were made from the final database of the r39 layout. They must be made again from the signed-off database before they are handed over.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/flow/views
     - Contents
   * - Netlist
     - ``stpw.v``
     - Routed netlist for timing and simulation, without the 196,362 taps, fill and decap cells (20 masters with supply pins only)
   * - Parasitics
     - ``stpw.spef``
     - Extracted as sign-off extracts them, for SS, TT and FF alike
   * - Layout
     - ``stpw.gds``
     - Copy of build/flow/final.gds
   * - Abstract
     - ``stpw.lef``
     - Outline, pins, supply straps and obstructions, kept only if ``scripts/check_abstract.tcl`` passes on it
   * - Timing models
     - ``stpw_ss.lib``, ``stpw_tt.lib``, ``stpw_ff.lib``
     - One cell, written in a session of its own for each corner
   * - Constraints
     - ``stpw_func.sdc``, ``stpw_shift.sdc``
     - Stand-alone constraints of each mode

Parasitics
----------

Sign-off times the slow corner with maximum RC, the typical one with nominal RC and the fast one with minimum RC. ASAP7 has one set of extraction rules, whose file holds a single model, so sign-off extracts once and reads the same parasitics at all three corners (its note "one set of RC rules serves the slow and the fast corner"). One SPEF is therefore written.

The SPEF is extracted by OpenROAD from build/flow/final.def, the DEF that sign-off reads, with the via resistances of the platform's estimates (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), as sign-off extracts it. Apart from its date line it equals the parasitics of ``signoff run signoff/stpw.toml --only parasitics`` on the same layout. The first form of the views took the place-and-route tool's own extraction of the database instead. Timed flat in OpenSTA, that put the compared port figures below up to 23.3 ps away from sign-off's parasitics (ring_in_frame setup at SS, 582.8 ps against 559.5 ps) and read the input hold requirements about 5 ps short, so it was dropped.

Abstract
--------

The abstract has the die as its outline (241.244 by 312.417 um) and the 2,533 signal pins where the layout has them: 1,183 on M4 and 1,182 on M6 along the left edge, and 168 on M5 along the bottom and top edges. VDD and VSS are pins on their 22 M9 straps each and on their M8 straps (29 for VDD, 28 for VSS). M1 to M6 are blocked over the whole die. On M7 every third track from the block origin is reserved for the top, as the rule report (``make check-rules``) defines them. The abstract leaves a strip of 96 nm open along each of the 1,257 reserved tracks, which is the wire width of 32 nm with the spacing of 32 nm on each side, and blocks the rest of M7 with 1,257 rectangles. Nothing above M7 is blocked, so the top can also route on M8 and M9 between the supply straps.

The signal pins come from the tool's own abstract. The supply pins and the obstructions are written by ``flow/views_lef.tcl`` from the database. The script stops if any M7 shape of the block, wires and vias of signal and supply nets alike, comes nearer a reserved track than the spacing that its width requires (32 nm, or 72 nm for shapes wider than 32 nm). On r39, 162,507 M7 shapes cleared the tracks. The nearest are wires on the tracks next to a reserved one, exactly 32 nm from a top wire on it.

``scripts/check_abstract.tcl`` reads the abstract back with read_lef beside the routed DEF. It compares the outline, every signal pin's direction, layer and rectangle, and the supply pins with the block's M8 and M9 straps. It requires M1 to M6 blocked over the die and no obstruction above M7, and it fails on any M7 obstruction within a reserved track's strip and on any opening of M7 that is wider than one strip. On the r39 abstract:

::

    PASS outline: 0 size 241.244 by 312.417 um against a die of 241.244 by 312.417 um at (0.000, 0.000)
    PASS signal_pins: 0 faults among 2533 signal ports, 0 pins that the block lacks
    PASS supply_pins: 0 faults
    PASS obstructions: 0 faults
    PASS reserved_tracks: 0 faults: 0 obstructions over the 1257 reserved M7 tracks, 0 short of the die, 0 openings off them
    5 checks, 0 failed

A copy of the same abstract with one M7 rectangle added over the reserved track at x = 0.400 um failed, with exit code 1:

::

    FAIL reserved_tracks: 1 faults: 1 obstructions over the 1257 reserved M7 tracks, 0 short of the die, 0 openings off them, such as M7 obstruction 0.380 to 0.420 over the track at x 0.400
    5 checks, 1 failed

``tests/check_abstract_test.sh`` (``make test-check-abstract``) runs the check on a small block in tests/cases with a good abstract and four bad ones: an M7 obstruction over a reserved track, M7 left open between two reserved tracks, wrong and missing pins with M3 open and M8 blocked, and an abstract that cannot be read. It gave 5 passed, 0 failed.

Timing models
-------------

Each model is written by ``flow/views_liberty.tcl`` in a session that loads the LVT and SLVT libraries of its corner alone, with the macros' typical views, the routed database, the SPEF and the stand-alone functional constraints, with the clocks propagated. The constraints set no driving cell, since a driver on the clock port would be counted into every arc. Each model has 1,253 setup and 1,251 hold checks, an early and a late clock-to-output arc for each output but the six constant address bits (net_cmd_addr[5:0]), and the insertion delays of both clock trees. For core_clk:

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum period of core_clk
     - Tree insertion, early to late, at zero slew
   * - SS
     - 696.7 ps
     - 244.6 to 301.7 ps
   * - TT
     - 571.3 ps
     - 195.6 to 237.8 ps
   * - FF
     - 519.8 ps
     - 170.0 to 206.4 ps

The models carry the block's own derates (5% on cells and wires, 10% on the macros) in their setup and hold checks, but not in their clock-to-output arcs. Those arcs take the top's derate as any cell does, so the top must apply the same 5% to the block's instance and nothing more. Without the derate at the top, the latest clock-to-output of net_cmd_valid read 495.3 ps at SS against 519.8 ps in the flat block.

The model writer leaves out exceptions that name a -to or a -through, and warns of it in each log. At the ports this concerns the scan inputs into the ring_clk flops and the ring chain to scan_out, which the model times as ordinary paths where the constraints bound them to one period, so the model is tighter there than the block.

Stand-alone constraints
-----------------------

``flow/views_sdc.tcl`` replays each mode's constraints with every value resolved to a number. It copies every comment, so each exception keeps its reason. The sign-off helper is not sourced and no driving cell is set. The port budgets count from the mean register arrival, which the helper finds anew in every session. The stand-alone file names one register clock pin for each clock instead, the one nearest the mean at SS, TT and FF together (``-reference_pin``). That pin is u_host_if.gen_queue[2].data_q[37]$_DFF_P_/CLK for core_clk and u_ring_station.answer_data_q[22]$_DFFE_PP_/CLK for ring_clk, in both modes.

Timed in OpenSTA on the views' netlist and SPEF, against the project's functional constraints without the driving cell:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup, stand-alone
     - Worst setup, project's
     - Worst hold, stand-alone
     - Worst hold, project's
   * - SS
     - +12.48 ps
     - +12.48 ps
     - -0.94 ps
     - -1.24 ps
   * - FF
     - +134.14 ps
     - +133.88 ps
     - -4.89 ps
     - -4.99 ps

The small differences come from the reference pin, which sign-off picks nearest the mean of the one corner that it has loaded. Both files read hold below zero on the input paths because the BUFx2 driver, whose delay sign-off counts into every input, is left out. The top's own drivers take its place.

Comparison with the flat block
------------------------------

``make compare-views`` times each model against the flat routed block at its corner. Both sessions run in OpenSTA with the same port constraints: both clocks at their periods, the clock uncertainties, test_mode at 0, 4 fF on the outputs and the 5% derates. Each compared port is given an input or output delay of zero against its clock at the port, so that the figures below are the block's own requirements measured from the clock's edge at its port. An input's setup is the period less the setup uncertainty and the slack, and its hold is the negative slack less the hold uncertainty. An output's latest clock-to-output is the period less the setup uncertainty and the slack, and its earliest is the slack plus the hold uncertainty. The flat session reads the views' netlist and SPEF, and also derates the macros by 10%. The model session reads the model alone as one cell in a netlist with ports of the same names. A bus counts by its worst bit. The block has no host_rsp ports. The host completion outputs (host_cpl) stand for the host response.

.. list-table:: Flat block, and model less flat block, in ps
   :header-rows: 1

   * - Figure
     - SS flat
     - SS model
     - TT flat
     - TT model
     - FF flat
     - FF model
   * - host_req_valid setup
     - -156.6
     - 0.0
     - -132.0
     - 0.0
     - -120.4
     - -0.1
   * - host_req_valid hold
     - 227.4
     - 0.0
     - 187.2
     - 0.0
     - 168.3
     - 0.0
   * - net_rsp_tag setup
     - 27.6
     - 0.0
     - 9.8
     - 0.0
     - -3.3
     - +0.1
   * - net_rsp_tag hold
     - 215.3
     - 0.0
     - 172.0
     - +0.2
     - 150.8
     - +0.1
   * - net_rsp_data setup
     - -30.8
     - +0.1
     - -28.1
     - -0.1
     - -29.3
     - -0.1
   * - net_rsp_data hold
     - 231.3
     - -0.2
     - 180.9
     - +0.1
     - 158.4
     - +0.1
   * - net_cmd_ready setup
     - 14.3
     - +0.3
     - 2.3
     - +0.8
     - -4.0
     - 0.0
   * - net_cmd_ready hold
     - 166.9
     - +0.3
     - 145.2
     - +0.1
     - 134.8
     - 0.0
   * - ring_in_frame setup
     - 559.5
     - +0.5
     - 386.8
     - +0.4
     - 291.6
     - +0.2
   * - ring_in_frame hold
     - 40.8
     - -0.1
     - 40.1
     - -0.1
     - 39.8
     - 0.0
   * - net_cmd_valid clock to output, latest
     - 519.8
     - +0.3
     - 399.7
     - +0.3
     - 334.7
     - +0.3
   * - net_cmd_valid clock to output, earliest
     - 429.7
     - -0.3
     - 335.1
     - -0.2
     - 280.3
     - -0.2
   * - host_cpl_valid clock to output, latest
     - 530.6
     - +0.3
     - 405.3
     - +0.4
     - 335.0
     - +0.2
   * - host_cpl_valid clock to output, earliest
     - 430.8
     - 0.0
     - 329.8
     - -0.3
     - 273.1
     - -0.3
   * - host_cpl_tag clock to output, latest
     - 512.3
     - +0.1
     - 385.4
     - +0.2
     - 317.0
     - +0.2
   * - host_cpl_tag clock to output, earliest
     - 406.5
     - -0.3
     - 314.0
     - -0.2
     - 263.2
     - -0.1
   * - host_cpl_data clock to output, latest
     - 601.4
     - -0.1
     - 464.6
     - +0.2
     - 403.1
     - 0.0
   * - host_cpl_data clock to output, earliest
     - 393.2
     - -0.1
     - 303.0
     - 0.0
     - 252.5
     - -0.1
   * - ring_out_frame clock to output, latest
     - 239.3
     - +0.2
     - 173.5
     - +0.2
     - 136.6
     - +0.2
   * - ring_out_frame clock to output, earliest
     - 207.1
     - 0.0
     - 151.6
     - -0.1
     - 120.2
     - 0.0

Every model figure lies within 0.8 ps of the flat one. Every compared port is registered at the block's edge (for example, host_req_valid ends at u_host_if.arrived_valid_q and net_cmd_valid starts at u_net_if.cmd_valid_q), so no compared path passes through a macro. The models' minimum periods and internal figures do involve the 35 macros, whose timing rests on their typical-only views with the 10% derate at every corner. Those figures are estimates.

What was run
------------

flow/views.mk is not yet included by the Makefile, so the targets ran through a make file that includes the Makefile and flow/views.mk, with ``BUILD=/var/cache/stpw-views/mk`` and the r39 6_final.odb, final.def and final.gds copied to /var/cache/stpw-views/inputs and given as ``VIEWS_DATABASE``, ``VIEWS_DEF`` and ``VIEWS_GDS``. Every tool session ran on 4 threads or fewer.

- ``make views``: 2 min 39 s, of which the extraction took 1 min 53 s on one thread. A second run gave the same files, the SPEF apart from its date line.
- ``make compare-views``: 4 min 6 s, of which each flat session took about 70 s.
- ``make views-commit``, which wrote views/stpw.lef and views/stpw_{ss,tt,ff}.lib.
- ``tests/check_abstract_test.sh``: 5 passed, 0 failed.
- ``signoff run signoff/stpw.toml --only parasitics -j 4`` with its output outside the build folder: 3 of 3 items passed in 933 s, and its SPEF equals the views' one apart from the date line.
- ``signoff run --only rebuilt`` on a copy of signoff/stpw.toml with the four [[rebuilt]] entries, its built paths pointing at the run's folder: 4 of 4 items passed, with 0 Liberty entries differing.

Left unchecked: no top has placed the abstract or routed across the reserved tracks. The pins on M4 to M6 lie under the whole-die obstructions of their layers, as in the tool's own abstract, so the top's router must reach them from the die's edge. No model was written for the shift mode, and the shift constraints were only replayed, not timed. No sign-off check reads the models beyond [[rebuilt]].

The committed LEF and Liberty were refreshed afterwards by make views-commit from the r42 layout, and the closing sign-off run rebuilds them from its own database and holds the committed copies to them (the rebuilt check). The figures above are those of the r39 layout and were not measured again on r42.
