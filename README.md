# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines where the line is present. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), with 35 SRAM macros and BANKS = 4, and is delivered to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan of the closing run's layout (r48): the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit. doc/layout_routed.png shows the routed block and doc/layout_congestion.png the global route's overflow.

**Release 1.1.** Release 1.1 is ECO 1 on the signed-off 1.0 layout ("ECO 1: event counters cleared by a ring write", doc/eco1.rst): a ring write to RSP_DROPPED, PROTOCOL_ERR, FAULT_COUNT or PUT_ERR_COUNT clears that counter. The 1.0 RTL, bench and flow scripts are unchanged, so make still rebuilds the 1.0 layout. eco/ holds the RTL and bench patches, which make applies to a copy under build/eco1, and eco/eco1.tcl, which edits the final routed 1.0 database at gate level: 147 new cells in the fill beside their loads, no cell of 1.0 moved, resized or removed, 290 nets rerouted (r50). The ECO layout has its own sign-off configuration, signoff/stpw_eco1.toml, with the same limits, a [frozen] table and the ECO's targets, and its own views in views/eco1. The closing run r51 (commit aaf4fc0, clean checkout, build/ empty) ran `make signoff SIGNOFF_ARGS=--record`: the rebuilt 1.0 layout gave r48's figures (97,727 cells in synthesis, +12.8 ps after the tree, 4,223 tracks of overflow, +5.1 ps final, 123,507 cells), every project check of both layouts passed, `make eco1-equiv` proved the ECO netlist EQUIVALENT to the patched RTL, and sign-off of stpw_eco1 ended SIGNOFF PASS with 30 checks passed in 1 hour 54 minutes. The release run (`signoff run signoff/stpw_eco1.toml -j 4 --release`) then ended SIGNOFF PASS with 31 checks passed and record 20 of 20 in 82 minutes. Release 1.1 is signed off. Its worst slack is +10.2 ps of setup at SS and +3.0 ps of hold at FF (runs/r51_closing_eco1.rst). The overflow row stays the only pending row.

**Status of 1.0.** The block is signed off. The closing run r48 (commit 5374cea, clean checkout, build/ empty) ran `make signoff SIGNOFF_ARGS=--record`: every project check passed, `make equiv` included, the views were built, and the sign-off run on the same build ended SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and record not applicable) in 112 minutes for the whole target. The release run on the same build (`signoff run signoff/stpw.toml -j 4 --release`, 100 minutes 45 seconds) also ended SIGNOFF PASS, with 30 checks passed and record 20 of 20 against the record of r48. runs/r48_closing_signoff.rst has the report lines and runs/signoff.csv the recorded figures.

A clean rerun of 1.0 (``make signoff`` on a clean checkout of 738aa3e, build/ empty) on another machine of the same kind, about half as fast, passed every project check and measured the same figures, but the single-thread constraint audit of func at SS ran past its time-out of 180 minutes, so sdc, constrained, exceptions and clocks ended ERROR and the verdict was SIGNOFF FAIL. The audit took 6,042 s in r48 beside the other checks and 4,489 s alone in r49, on machines of the usual speed. signoff/stpw.toml now sets patience 5 (300 minutes), with room for a machine twice as slow; until a run on such a machine passes, a clean rerun of 1.0 is known only to have timed out there (runs/r49_rebuild_audit.rst).

signoff/pending holds one row, which no sign-off check reads: global_route_overflow, 4,223 tracks over the 25% reserve after the clock tree, mostly at the pin edges of the inner data columns, after three attempts (r44). Detailed routing ends with 0 violations. The SRAMs have typical views only, so every figure through them is an estimate, the DRC deck ran on 160 of the die's 800 windows, and LVS traced the GDS's metal and vias to the cells' pins without extracting devices.

**RTL.** The RTL froze at f7c94f7. Two changes followed, each asked for by a timing report and reviewed before it was written: the S1 join decision no longer reads the network port (finding C1 in "Design review", commit b18f154), and the egress queues keep net_cmd_ready and host_cpl_ready off every clock gate enable (findings E1 to E7, commit 8d89a64). The bench, the mutants and sign-off's equivalence checks were run on both.

## Targets and results

Every figure comes from the closing run r48, and the worst slack of each mode and corner from r48's sign-off report as r49 read it on the same layout (runs/r49_rebuild_audit.rst): `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 5374cea, with build/ empty. runs/r48_closing_signoff.rst has the report lines and runs/signoff.csv the sign-off figures. Figures through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests per cycle, sustained | 0.99 or more | 1.00 | r48 sign-off bench, test=workload |
| Fills per cycle, against BANKS/4 | 0.99 or more | 1.00 | r48 sign-off bench |
| Load-hit latency | 7 cycles or less | 7 | r48 sign-off bench |
| Cells after synthesis | about 82,000 | 97,692 | r48 sign-off |
| Cells of the final layout, without taps, fill and decaps | | 123,507 (19,521 um2), 25,815 added in layout, 6,539 of them HB cells | r48 make report-final, make report-growth |
| SLVT share, final layout | 28% or less | 17.7% | r48 make report-final |
| Outline | 1.3:1, west and east long; die at most 75,500 um2 | 237.17 x 308.07 um core (1.299), die 75,369 um2 | r48 floorplan check |
| Starting utilization | 62% | 62.8% (65.8% in the final layout) | r48 floorplan check, make report-final |
| Setup after the clock tree, SS (placement estimate) | 0 ps or better | +12.8 ps | r48 make check-flow |
| Setup at SS, TT and FF, func | 0 ps | +15.9 (an estimate: the path ends at a data macro), +97.4 and +139.6 ps | r48 sign-off, r49 |
| Setup at SS, TT and FF, shift | 0 ps | +3,367.3, +3,551.1 and +3,651.1 ps | r48 sign-off, r49 |
| Hold at SS, TT and FF, func | 0 ps | +8.3, +9.5 and +3.0 ps | r48 sign-off, r49 |
| Hold at SS, TT and FF, shift | 0 ps | +8.3, +9.5 and +3.0 ps | r48 sign-off, r49 |
| Core clock skew, SS and FF | 60 ps or less | 33.0 ps and 31.0 ps | r48 make report-clock, routed |
| Core clock insertion, SS and FF | 380 ps or less | 317.0 ps and 215.5 ps | r48 make report-clock, routed |
| Clock gate enables reached from a data input port | none | none, after synthesis and after the tree | r48 make check-gates |
| Slew, capacitance, port buffers | within the limits | 13 of 13 items | r48 sign-off electrical |
| Global-route overflow over the 25% reserve | 0 | 4,223 tracks (open) | r48 make check-flow |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r48 route and both ECO rounds |
| Rule report: trunks below M5, unpadded cells, reserved M7 | 0 | 0, 0, 0 | r48 rule report |
| Static drop per rail | 3% or less | VDD 2.12%, VSS 2.43% | r48 sign-off |
| Power at the workload | | 314.9 mW (TT) | r48 sign-off |
| DRC, LVS | clean | pass (0 violations on 160 of 800 windows), pass | r48 sign-off |
| Equivalence with the RTL | proved | make equiv EQUIVALENT; sign-off equiv 6 of 6 and rtl 7 of 7 | r48 make equiv, sign-off |
| Scan shift through every chain | all chains | 64 of 64 | r48 make scan-shift |
| Control outputs known after reset | none unknown | none unknown | r48 make reset-x |
| RTL coverage, lines and branches | 90% or more | 99.2% and 99.0% | r48 sign-off |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 20 of 20 | r48 sign-off |
| Constraints: sdc, constrained, exceptions, clocks | pass | 21 of 21, 19 of 19, 3 of 3, 16 of 16 | r48 sign-off |
| Hand-off views rebuilt equal to the committed ones | equal | 4 of 4 | r48 sign-off rebuilt |


## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME), Verilator, OpenROAD, Yosys and KLayout, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools that the build uses, and the step that each runs, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing and its two ECO rounds, the floorplan and scan check with its bad-input test, the early sign-off of the placed design, the overflow and slack check against signoff/pending, the route, clock and rule reports, the clock gate enable report and its bad-input test, equivalence of the routed netlist with the RTL, the scan shift and reset simulations of the routed netlist, and the bad-input tests of the layout, abstract and hold-cell checks. It then applies ECO 1 to the layout that it built, runs the patched bench (sign-off's lock, design and bench checks of signoff/stpw_eco1.toml), the ECO's route check and equivalence with the patched RTL, and the ECO script's bad-input test.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL in design.json |
| `make floorplan`, `make place` | Floorplan with macros, pins, power grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make route-global` | Clock tree with hold repair, global routing |
| `make route`, `make final`, `make gds` | Detailed routing and two rounds of the timing ECO on the routed wires, final reports, GDS |
| `make signoff` | From a clean checkout: the 1.0 GDS and its project checks, the ECO and the checks of its layout, the 1.1 views, and the whole sign-off of signoff/stpw_eco1.toml (`SIGNOFF_ARGS=--record` writes the record and `SIGNOFF_ARGS=--release` applies the release bars, one at a time); fails if any part fails |
| `make report-final`, `make check-final` | Timing, cells, SLVT share and utilization of the final routed database on its extracted wires, judged with no pending row |
| `make report-hold-cts`, `make report-hold` | Hold delay cells by the endpoint that each pads, after the tree and routed |
| `make views`, `make views-commit`, `make compare-views` | The hand-off views, the refresh of the committed LEF and Liberty, and the models against flat timing |
| `make check-gates`, `make report-growth` | The worst path into every clock gate enable, which fails where a data input port reaches one; the cells of each stage by kind |
| `make check-route`, `make scan-shift`, `make reset-x` | Router violations and antennas; scan shift and reset simulations of the routed netlist |
| `make early` | The sign-off command's early check of constraints and taps on the placed design |
| `make check-floorplan` | The floorplan and scan targets |
| `make report-clock`, `make check-rules` | Core clock skew and insertion on the routed wires, and the rule report |
| `make bench` | The testbench as the sign-off command runs it |
| `make equiv` | Equivalence of the flow's last netlist with the RTL |
| `make model` | The protocol models (outside CI; needs the rumur package) |
| `make picture` | The floorplan picture by unit, the congestion picture and the placed and routed pictures |
| `make eco1` | ECO 1 on the final 1.0 layout: the script, its route check, the final reports, DEF and GDS in build/eco1 |
| `make eco1-sources`, `make eco1-synth` | The patched copy of the sources and design description, and its synthesis |
| `make eco1-checks` | The route, final, clock and rule reports of the ECO layout, equivalence with the patched RTL, and the scan shift and reset simulations |
| `make eco1-views`, `make eco1-views-commit`, `make eco1-compare-views` | The views of 1.1, the refresh of views/eco1, and the models against flat timing |
| `make test-eco1-check`, `make eco1-picture` | The ECO script on two damaged start databases; the picture of the ECO's cells and wires |
| `make signoff-1.0` | The sign-off of release 1.0 on the rebuilt 1.0 layout, as `make signoff` was for 1.0 |

Each stage runs again only when the content of its inputs changes. build/ holds every generated file and is never committed.

## Contents

| Path | Contents |
|---|---|
| rtl/ | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| models/ | Behavioural models of the four SRAM macros |
| model/ | The reference model, and the protocol models in model/murphi |
| tb/ | The self-checking testbench |
| constraints/ | The SDC of each mode, func and shift |
| flow/ | Flow settings and the floorplan, pin, power grid, rule, scan, placement, clock tree, restitch, ECO and view scripts |
| views/ | The committed LEF abstract and Liberty models of 1.0, generated by make views-commit, and those of 1.1 in views/eco1, generated by make eco1-views-commit |
| scripts/ | Checks and reports of the layout |
| tools/ | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| signoff/ | The sign-off configuration, the locked limits and the pending list |
| runs/ | The table of runs and a record of each run that decided something |
| tests/ | Bad inputs of the project's own checks (tests/cases) |
| eco/ | ECO 1: the RTL and bench patches, the gate-level edit script and its make rules |
| doc/ | The specification, interface, clocking, protocol models, verification, design review |

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking and the derived sizes and margins
- doc/interface.rst: ports, registers, ring frame and the outcome wherever requests meet
- doc/clocking.rst: clocks, resets, crossings and their constraints
- doc/protocol.rst: the protocol models and what they found
- doc/verification.rst: the testbench and its runs
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/integration.rst: the integration guide for the chip team
- doc/release.rst: the release notes of 1.0 and 1.1
- doc/eco1.rst: ECO 1, its gate-level plan, targets and frozen set
- runs/: the run table and records
