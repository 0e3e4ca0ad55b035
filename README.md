# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines where the line is present. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), with 35 SRAM macros and BANKS = 4.

<img src="doc/layout_placed.png" alt="Placed stpw block" width="320">

The picture shows the placed block of r33 (cell density): the four bank blocks of data macros at the north and south edges with their channels, and the middle band with the tags, the store register files and the window table.

**The block is not signed off.** The sign-off command has not given SIGNOFF PASS, and no full sign-off run has been made yet. What stays open is listed in signoff/pending, where keys with a colon are the sign-off command's items and keys without one are the project's own checks:

- Setup at SS misses by 160.6 ps after the clock tree (r33). The worst paths run through the write line that all four banks share, and a write-line register per bank is the planned RTL fix.
- Global routing overflows by 4,748 tracks, mostly on M6 over the inner east bank columns, so detailed routing, GDS, the routed rule report, IR drop, DRC and LVS have not been run.
- The bench catches 25 of 30 drawn mutants, one short of the bar.
- The macro clock offset of the plan was not built. Macro hold rests on delay cells alone (18,316 of them after hold repair, r33), and the design grows from 91,658 synthesized cells to 134,181.
- In a coverage-instrumented build the bench once saw one host request taken twice, which points at a sampling race between the bench and host_req_ready. It has not been traced.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests per cycle, sustained | 0.99 or more | 1.00 | bench test=workload |
| Fills per cycle, against BANKS/4 | 0.99 or more | 1.00 | bench test=workload |
| Load-hit latency | 7 cycles or less | 7 | bench test=latency |
| Cells after synthesis | about 82,000 | 91,658 (25,893 registers) | r33 synthesis |
| SLVT share | 28% or less | 22.5% | r33 global route |
| Outline | 1.3:1, west and east long | 235.44 x 305.91 um core (1.299) | r33 placement |
| Starting utilization | 62% | 62.4% | r33 placement |
| Setup at SS, after the clock tree and repair | 0 ps (placement: about -35 ps) | -160.6 ps, TNS -475 ns (open) | r33 global route |
| Hold at SS and FF | 0 ps | 15.4 ps and 9.6 ps | r33 global route |
| Core clock skew, SS and FF | 60 ps or less | 21.8 ps and 23.4 ps | r33 clock report |
| Core clock insertion, SS and FF | 380 ps or less | 300.3 ps and 199.2 ps | r33 clock report |
| Global-route overflow | 0 | 4,748 tracks (open) | r33 global route |
| Equivalence with the RTL | proved | proved, global-routed netlist | r33 |
| RTL coverage, lines and branches | 90% or more | 99.1% and 98.7% | make ci, r33 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | make ci, r33 |
| Detailed routing, GDS, IR drop, DRC, LVS, rule report | as the specification | not run | |

Figures name the run in runs/runs.csv that made them. Timing before routing is estimated from placement or global routing, and every figure that involves the SRAMs rests on their typical-only views, so these are estimates.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME), Verilator, OpenROAD, Yosys and KLayout, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools that the build uses, and the step that each runs, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow at full size through placement, the clock tree and global routing, the floorplan and scan check with its bad-input test, the early sign-off of the placed design, the overflow and slack check against signoff/pending, and the clock and rule reports.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL in design.json |
| `make floorplan`, `make place` | Floorplan with macros, pins, power grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make route-global` | Clock tree with hold repair, global routing |
| `make early` | The sign-off command's early check of constraints and taps on the placed design |
| `make check-floorplan` | The floorplan and scan targets |
| `make report-clock`, `make check-rules` | Core clock skew and insertion, and the rule report |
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
