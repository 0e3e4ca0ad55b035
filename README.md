# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner, with 35 SRAM macros, and is handed to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan by unit: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit.

## Current release

The current release is 2.0, commit 1f2cde8. It is a new layout from the RTL, which mends the RTL defects found in 1.2: a faulting load that could hang the block, misses and update-mode puts starved by streams of hits, whole-line stores taken at one per 3 cycles, a load that missed an invalidation two cycles ahead of it, and a stream reserve of 63 that wrapped. The outline, pins and LEF abstract are those of 1.0 to 1.2, and the layout carries the spare cells of 1.2 as the flow's last stage (doc/spares.rst). doc/release.rst lists the changes of behaviour. The closing run r55 (`make signoff SIGNOFF_ARGS=--record` on a clean checkout of 1f2cde8 with build/ empty) ran the flow and the spare stage, passed every project check and ended SIGNOFF PASS on signoff/stpw.toml with 30 checks passed. Release 2.0 is signed off. No release run (`--release`) has been made for it.

Still open: the estimate behind the clock tree misses setup by 1.3 ps on two port paths and global routing overflows by 8,174 tracks (the two rows of signoff/pending; the routed layout meets timing and routes with 0 violations), DRC on 160 of 800 windows, LVS without device extraction, and SRAM views that are typical only, so every figure through a macro is an estimate. Hold at FF is thin (+1.5 ps, into a data macro whose view is typical only). In an update-mode window whole-line stores are taken at 0.50 per cycle, since each update takes a pipeline slot. No run has been made on a machine twice as slow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests, fills and whole-line stores per cycle, sustained | 0.99 or more | 1.00, 1.00 and 1.00 | r55 sign-off bench |
| Load-hit latency | 7 cycles or less | 7 | r55 sign-off bench |
| Cells after synthesis | about 82,000 | 100,569 | r55 sign-off |
| Final layout cells, SLVT share | 28% SLVT or less | 130,025 with 2,015 spares and ties, 22.2% | r55 spares-check-final |
| Die | at most 75,500 um2, 1.3:1 | 75,369 um2, 1.299 | r55 sign-off |
| Setup at SS, TT and FF, func | 0 ps | +6.2, +79.9 and +120.4 ps | r55 sign-off |
| Setup at SS, TT and FF, shift | 0 ps | +3,453.6, +3,604.2 and +3,666.5 ps | r55 sign-off |
| Hold at SS, TT and FF, both modes | 0 ps | +8.5, +11.1 and +1.5 ps | r55 sign-off |
| Core clock skew and insertion, SS and FF | 60 ps and 380 ps or less | 38.1 and 320.2 ps, 29.3 and 212.2 ps | r55 spares-report-clock |
| Slew, capacitance, port buffers | within the limits | 13 of 13 | r55 sign-off electrical |
| Global-route overflow over the 25% reserve | 0 | 8,174 tracks (open) | r55 check-flow |
| Setup behind the clock tree (estimate) | 0 ps | -1.3 ps (open) | r55 check-flow |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r55 spares-check-route |
| Static drop per rail, power | 3% or less | VDD 2.13%, VSS 2.44%, 320.1 mW | r55 sign-off |
| DRC, LVS | clean | pass (160 of 800 windows), pass | r55 sign-off |
| Equivalence | proved | spares-equiv EQUIVALENT, equiv 6 of 6, rtl 7 of 7 | r55 |
| Scan shift, control outputs after reset | all chains, none unknown | 64 of 64 (spare flops off them), none unknown | r55 spares-scan-shift, spares-reset-x |
| Coverage, lines and branches | 90% or more | 99.6% and 99.4% | r55 sign-off |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | r55 sign-off |
| Spare stage: cells added, removed, resized, moved, nets rerouted | 2,015, 0, 0, 0, 465 at most | 2,015, 0, 0, 0, 465 | r55 sign-off frozen |
| Largest distance from a cell to a spare of each kind | 33 um or less | 23.9 to 26.1 um | r55 spares-check-spares |

doc/release.rst holds the notes of every release, with the closing and release runs that each rests on, and runs/ the record of each run.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME), Verilator, OpenROAD, Yosys, KLayout and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. tools/README.rst lists the synthesis, place-and-route, simulation and equivalence tools and the step that each runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing and the final stage with the checks of each stage, equivalence and the gate-level scan and reset simulations, then adds the spare cells to the final layout and runs their route check, slack check, equivalence and bad-input test. Every routed layout is timed on its extracted wires in both modes, and negative setup or hold slack that signoff/pending does not list fails CI.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | The flow, stage by stage, to the GDS of the final layout |
| `make spares` | The spare cells on the final layout, in build/spares, and its GDS |
| `make signoff` | From a clean checkout: the layouts, the project checks of each, the views and the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`, one at a time) |
| `make bench`, `make bench-run`, `make equiv` | The testbench as sign-off runs it; one test alone (`BENCH_ARGS='+test=NAME'`); equivalence of the flow's last netlist with the RTL |
| `make spares-views`, `make spares-views-commit` | The hand-off views and the spare list, built and committed to views/ |

Each stage runs again only when the content of its inputs changes. build/ holds every generated file and is never committed. The Makefile and flow/spares.mk hold the other targets, the checks and reports of each stage among them. Releases 1.1 and 1.2 were ECOs on the 1.0 layout. Their scripts, patches and sign-off configurations stay in eco/ and signoff/, outside the build, and run at commit dddf45a.

## Contents

| Path | Contents |
|---|---|
| rtl/, models/, model/, tb/ | The RTL, the SRAM models, the reference and protocol models, the testbench |
| constraints/ | The SDC of each mode, func and shift |
| flow/, scripts/ | The flow's settings and scripts, and the checks and reports of the layout |
| tools/ | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| eco/ | The ECOs of releases 1.1 and 1.2, which run at commit dddf45a |
| views/ | The committed LEF, Liberty and spare list of the current release, and those of 1.1 and 1.2 in views/eco1 and views/eco2 |
| signoff/ | The sign-off configurations, the locked limits and the pending list |
| runs/, tests/, doc/ | Run records, bad inputs of the project's own checks, and the documents (doc/spec.rst first) |
