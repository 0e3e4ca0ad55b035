# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines where the line is present. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), with 35 SRAM macros and BANKS = 4.

<img src="doc/layout_routed.png" alt="Routed stpw block" width="320">

The picture shows the routed block of r39: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the signal wires on M2 to M7. doc/layout_placed.png shows the placement's cell density.

stpw is one flat level, so its flat timing is the level's own timing, and no partition or flat timing across a hierarchy applies.

**Sign-off.** The whole sign-off run of r39 (`signoff run signoff/stpw.toml -j 4 --record`, 6,148 s) gave SIGNOFF PASS, with 28 checks passed and six not applicable (frozen, antenna, rebuilt, levels, faults, record). Its lines are in runs/r39_eco_rounds.rst and its figures in runs/signoff.csv. The run's estimates and what it left out are listed there too. The SRAMs have typical views only, so every figure that involves them is an estimate, the DRC deck ran on 160 of the die's 800 windows, and LVS traced the GDS's metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck.

signoff/pending keeps two rows of the project's own checks, which judge earlier stages than sign-off does:

- Global routing reads 5,173 tracks over its 25% reserve (r38 and r39). No edge is short of real tracks, and detailed routing ends with 0 violations.
- The placement estimate after the clock tree reads -27.0 ps of setup at SS. The two rounds of the routed ECO bring sign-off setup to +2.6 ps.

Also open, and not a sign-off item: the plan's earlier branch for the macro clock pins (finding R11) is not built. The macros hang on the registers' tree, within 13 ps of the mean register, and hold repair pads their inputs. Sign-off hold at FF is +8.2 ps.

**RTL freeze.** The RTL is frozen at f7c94f7. Later changes go in as ECOs on the frozen design.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests per cycle, sustained | 0.99 or more | 1.00 | r39 sign-off, bench test=workload |
| Fills per cycle, against BANKS/4 | 0.99 or more | 1.00 | r39 sign-off |
| Load-hit latency | 7 cycles or less | 7 | r39 sign-off |
| Cells after synthesis | about 82,000 | 93,907 | r39 sign-off |
| SLVT share | 28% or less | 18.7% | r38 global route |
| Outline | 1.3:1, west and east long | 237.17 x 308.07 um core (1.299), die 75,369 um2 | r38 floorplan check, r39 sign-off |
| Starting utilization | 62% | 62.1% | r38 floorplan check |
| Setup at SS, TT and FF | 0 ps | +2.6, +81.6 and +124.7 ps | r39 sign-off |
| Hold, every mode and corner | 0 ps | +8.2 ps (FF) | r39 sign-off |
| Core clock skew, SS and FF | 60 ps or less | 43.2 ps and 28.8 ps | r39 clock report, routed |
| Core clock insertion, SS and FF | 380 ps or less | 321.5 ps and 211.8 ps | r39 clock report, routed |
| Port registers' clock against the mean, func SS | 35.45 ps or less | 25.4 ps | r39 sign-off |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r39 route and both ECO rounds |
| Rule report: trunks below M5, unpadded cells, reserved M7 | 0 | 0, 0, 0 | r39 rule report |
| Static drop | 3% or less | 2.41% (VSS), 2.12% (VDD) | r39 sign-off |
| Power at the workload | | 310.6 mW (TT) | r39 sign-off |
| DRC, LVS | clean | pass, pass | r39 sign-off |
| Equivalence with the RTL | proved | proved, routed netlist | r39 make equiv, sign-off |
| Scan shift through every chain | all chains | 64 of 64 | r39 make scan-shift |
| Control outputs known after reset | none unknown | none unknown | r39 make reset-x |
| RTL coverage, lines and branches | 90% or more | 99.1% and 98.7% | r39 sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | r39 sign-off |
| Constraints: sdc, constrained, exceptions | pass | 21 of 21, 19 of 19, 3 of 3 | r39 sign-off |

Figures name the run in runs/runs.csv that made them, and runs/r39_eco_rounds.rst and runs/r35_routed_eco.rst have the report excerpts. The r38 figures that the placement gave stand for r39 too, since r39 changed only the routed ECO and a clean build repeats the r38 placement. Every figure that involves the SRAMs rests on their typical-only views, so those are estimates.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME), Verilator, OpenROAD, Yosys and KLayout, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools that the build uses, and the step that each runs, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing and its two ECO rounds, the floorplan and scan check with its bad-input test, the early sign-off of the placed design, the overflow and slack check against signoff/pending, the route, clock and rule reports, equivalence of the routed netlist with the RTL, and the scan shift and reset simulations of the routed netlist.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL in design.json |
| `make floorplan`, `make place` | Floorplan with macros, pins, power grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make route-global` | Clock tree with hold repair, global routing |
| `make route`, `make final`, `make gds` | Detailed routing and two rounds of the timing ECO on the routed wires, final reports, GDS |
| `make signoff` | The GDS from a clean checkout, the whole sign-off run and the project's layout checks |
| `make check-route`, `make scan-shift`, `make reset-x` | Router violations and antennas; scan shift and reset simulations of the routed netlist |
| `make early` | The sign-off command's early check of constraints and taps on the placed design |
| `make check-floorplan` | The floorplan and scan targets |
| `make report-clock`, `make check-rules` | Core clock skew and insertion on the routed wires, and the rule report |
| `make bench` | The testbench as the sign-off command runs it |
| `make equiv` | Equivalence of the flow's last netlist with the RTL |
| `make model` | The protocol models (outside CI; needs the rumur package) |
| `make picture` | The layout picture |

Each stage runs again only when the content of its inputs changes. build/ holds every generated file and is never committed.

## Contents

| Path | Contents |
|---|---|
| rtl/ | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| models/ | Behavioural models of the four SRAM macros |
| model/ | The reference model, and the protocol models in model/murphi |
| tb/ | The self-checking testbench |
| constraints/ | The SDC of each mode, func and shift |
| flow/ | Flow settings and the floorplan, pin, power grid, rule, scan, placement and clock scripts |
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
- runs/: the run table and records
