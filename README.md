# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines where the line is present. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), with 35 SRAM macros and BANKS = 4, and is delivered to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan of the signed-off layout (r45): the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit. doc/layout_routed.png shows the routed block and doc/layout_congestion.png the global route's overflow.

**Status.** The block is not signed off. The closing run r45 (commit 80a7c87, clean checkout, build/ empty) ran `make signoff`: every project check passed but the equivalence check, and the sign-off run on the same build (`signoff run signoff/stpw.toml -j 4 --record`, 7,644 s) ended SIGNOFF FAIL: 28 checks passed, frozen, antenna, levels, faults and record were not applicable, and electrical failed on three items, two scan outputs without a port buffer and one hold buffer's slew. runs/r45_closing_signoff.rst has its lines and runs/signoff.csv its figures.

signoff/pending lists what is open, each with its best figure and cause:

- stpw:electrical:port_buffers: scan_out[38] and scan_out[63] share their last flop's net with its logic, since the restitch after the clock tree connects a port without a buffer of its own straight to the new last flop.
- stpw:electrical:slew*: one HB1xp67 hold buffer of the routed ECO, 51 um from the register file pin that it pads, has 351 ps of slew against 320 ps.
- equivalence: `make equiv` ends INCONCLUSIVE on the routed netlist, because the equivalence checker pairs no register behind the copies of the split clock gates. The placed netlist is EQUIVALENT, and sign-off's equiv and rtl checks pass on the routed one.
- The flow's report after the tree holds scan_en at 0 in the functional mode, but sign-off times scan_en into the ring flops' scan enables in func too. Those paths were met at sign-off (+11.8 ps at SS, the worst functional setup), but the flow's check does not see them.
- global_route_overflow: 3,805 tracks over the 25% reserve at the pin edges of the inner data columns, after three attempts (r44). Detailed routing ends with 0 violations.

Release 1.0 (doc/release.rst) goes on from this database with these items open. The SRAMs have typical views only, so every figure through them is an estimate, the DRC deck ran on 160 of the die's 800 windows, and LVS traced the GDS's metal and vias to the cells' pins without extracting devices.

**RTL.** The RTL froze at f7c94f7. One change followed, which a timing report asked for: the S1 join decision no longer reads the network port (finding C1 in "Design review", commit b18f154), and the bench and sign-off's equivalence checks were run on it.

## Targets and results

Every figure comes from the closing run r45: `make signoff` on a clean checkout of 80a7c87, with build/ empty, and the sign-off run on the same build with --record. runs/r45_closing_signoff.rst has the report lines and runs/signoff.csv the sign-off figures. Figures through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests per cycle, sustained | 0.99 or more | 1.00 | bench on the RTL of r45 (signoff --only bench), test=workload |
| Fills per cycle, against BANKS/4 | 0.99 or more | 1.00 | bench on the RTL of r45 |
| Load-hit latency | 7 cycles or less | 7 | bench on the RTL of r45 |
| Cells after synthesis | about 82,000 | 93,983 | r45 sign-off |
| Cells of the final layout, without taps, fill and decaps | | 121,513 (19,339 um2), 7,307 of them HB delay cells | r45 make report-final |
| SLVT share, final layout | 28% or less | 23.5% | r45 make report-final |
| Outline | 1.3:1, west and east long; die at most 75,500 um2 | 237.17 x 308.07 um core (1.299), die 75,369 um2 | r45 floorplan check, sign-off |
| Starting utilization | 62% | 62.1% (65.5% in the final layout) | r45 floorplan check, make report-final |
| Setup after the clock tree, SS (placement estimate) | 0 ps or better | +4.7 ps | r45 make check-flow |
| Setup at SS, TT and FF, func | 0 ps | +11.8, +92.8 and +130.0 ps | r45 sign-off |
| Setup in shift | 0 ps | +3,439, +3,592 and +3,675 ps | r45 sign-off |
| Hold, every mode and corner | 0 ps | +6.4 ps (FF), +15.2 ps (TT), +19.6 ps (SS), the same in func and shift | r45 sign-off |
| Core clock skew, SS and FF | 60 ps or less | 33.8 ps and 25.8 ps | r45 make report-clock, routed |
| Core clock insertion, SS and FF | 380 ps or less | 312.3 ps and 208.4 ps | r45 make report-clock, routed |
| Port registers' clock against the mean, func SS | 35.45 ps or less | within the bar (clocks 16 of 16 items) | r45 sign-off |
| Slew, capacitance, port buffers | within the limits | 10 of 13 items: port buffers on 2 scan outputs and 1 slew miss open | r45 sign-off |
| Global-route overflow over the 25% reserve | 0 | 3,805 tracks (open) | r45 make check-flow |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r45 route and both ECO rounds |
| Rule report: trunks below M5, unpadded cells, reserved M7 | 0 | 0, 0, 0 | r45 rule report |
| Static drop | 3% or less | 30 of 30 and 20 of 20 | r45 sign-off |
| Power at the workload | | 312.9 mW (TT) | r45 sign-off |
| DRC, LVS | clean | pass, pass | r45 sign-off |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; make equiv INCONCLUSIVE (open) | r45 sign-off, make equiv |
| Scan shift through every chain | all chains | 64 of 64 | r45 make scan-shift |
| Control outputs known after reset | none unknown | none unknown | r45 make reset-x |
| RTL coverage, lines and branches | 90% or more | 99.1% and 98.7% | r45 sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | r45 sign-off |
| Constraints: sdc, constrained, exceptions, clocks | pass | 21 of 21, 19 of 19, 3 of 3, 16 of 16 | r45 sign-off |
| Hand-off views rebuilt equal to the committed ones | equal | 4 of 4 | r45 sign-off rebuilt |


## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME), Verilator, OpenROAD, Yosys and KLayout, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools that the build uses, and the step that each runs, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing and its two ECO rounds, the floorplan and scan check with its bad-input test, the early sign-off of the placed design, the overflow and slack check against signoff/pending, the route, clock and rule reports, equivalence of the routed netlist with the RTL (open, and passed only while signoff/pending lists it), the scan shift and reset simulations of the routed netlist, and the bad-input tests of the layout, abstract and hold-cell checks.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL in design.json |
| `make floorplan`, `make place` | Floorplan with macros, pins, power grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make route-global` | Clock tree with hold repair, global routing |
| `make route`, `make final`, `make gds` | Detailed routing and two rounds of the timing ECO on the routed wires, final reports, GDS |
| `make signoff` | The GDS from a clean checkout, every project check of the layout and netlist, the views, and the whole sign-off run (`SIGNOFF_ARGS=--record` writes the record and `SIGNOFF_ARGS=--release` applies the release bars, one at a time); fails if any part fails |
| `make report-final`, `make check-final` | Timing, cells, SLVT share and utilization of the final routed database on its extracted wires, judged with no pending row |
| `make report-hold-cts`, `make report-hold` | Hold delay cells by the endpoint that each pads, after the tree and routed |
| `make views`, `make views-commit`, `make compare-views` | The hand-off views, the refresh of the committed LEF and Liberty, and the models against flat timing |
| `make check-route`, `make scan-shift`, `make reset-x` | Router violations and antennas; scan shift and reset simulations of the routed netlist |
| `make early` | The sign-off command's early check of constraints and taps on the placed design |
| `make check-floorplan` | The floorplan and scan targets |
| `make report-clock`, `make check-rules` | Core clock skew and insertion on the routed wires, and the rule report |
| `make bench` | The testbench as the sign-off command runs it |
| `make equiv` | Equivalence of the flow's last netlist with the RTL |
| `make model` | The protocol models (outside CI; needs the rumur package) |
| `make picture` | The floorplan picture by unit, the congestion picture and the placed and routed pictures |

Each stage runs again only when the content of its inputs changes. build/ holds every generated file and is never committed.

## Contents

| Path | Contents |
|---|---|
| rtl/ | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| models/ | Behavioural models of the four SRAM macros |
| model/ | The reference model, and the protocol models in model/murphi |
| tb/ | The self-checking testbench |
| constraints/ | The SDC of each mode, func and shift |
| flow/ | Flow settings and the floorplan, pin, power grid, rule, scan, placement, clock gate, restitch, ECO and view scripts |
| views/ | The committed LEF abstract and Liberty models, generated by make views-commit |
| scripts/ | Checks and reports of the layout |
| tools/ | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| signoff/ | The sign-off configuration, the locked limits and the pending list |
| runs/ | The table of runs and a record of each run that decided something |
| tests/ | Bad inputs of the project's own checks (tests/cases) |
| doc/ | The specification, interface, clocking, protocol models, verification, design review |

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking and the derived sizes and margins
- doc/interface.rst: ports, registers, ring frame and the outcome wherever requests meet
- doc/clocking.rst: clocks, resets, crossings and their constraints
- doc/protocol.rst: the protocol models and what they found
- doc/verification.rst: the testbench and its runs
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/integration.rst: the integration guide for the chip team
- doc/release.rst: the release note of 1.0
- runs/: the run table and records
