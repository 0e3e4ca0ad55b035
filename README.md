# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner, with 35 SRAM macros, and is handed to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan by unit: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit.

## Current release

The current release is 2.1, commit f9b5b86, whose layout is that of commit 9c95737. It is a new layout from the RTL, which mends two RTL defects of 2.0: stores to an update-mode window were taken at 0.14 to 0.96 requests per cycle, and a load outside the region waited for a descriptor fence of the window that its address bits name. Update-mode stores are now taken at one per cycle, as in an invalidate-mode window. The outline, pins and LEF abstract are those of 1.0 to 2.0, and the layout carries the spare cells as the flow's last stage (doc/spares.rst). doc/release.rst lists the changes of behaviour.

**Release 2.1 is signed off.** The closing run r58 (`make signoff SIGNOFF_ARGS=--record` on a clean clone of f9b5b86 with build/ empty, at 8 threads) passed every project check of both layouts (with the utilization and overflow items open, as signoff/pending lists them) and ended `SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record`, 141 minutes for the whole target. `make signoff SIGNOFF_ARGS=--release` on the same build then ended `SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults` in 138 minutes. The run before r58, r57, read the layout with the routed ECO's hold margin at 12 ps and failed slack by 1.4 ps of hold at FF; the margin is 16 ps since 9c95737.

Still open: global routing overflows by 6,486 tracks and the starting utilization is 65.9% in the fixed outline against 62% within 2 points (the two rows of signoff/pending; the layout routes with 0 violations and meets timing), DRC on 160 of 800 windows, LVS without device extraction, and SRAM views that are typical only, so every figure through a macro is an estimate. Hold at FF is thin (+1.3 ps into a host-interface slot). An update-mode put whose line its stores found only in a live get still updates the line through the pipeline, one at a time, ahead of the host: stores to lines whose gets are live are taken at 0.63 to 0.95 requests per cycle in an update-mode window (1.00 in an invalidate-mode one), and the testbench's `+test=live_get_store_rate` fails on it as a listed miss outside sign-off's runs (doc/verification.rst, Release 2.1). No run has been made on a machine twice as slow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests, fills and whole-line stores per cycle, sustained | 0.99 or more | 1.00, 1.00 and 1.00 | r58 sign-off bench |
| Whole-line stores per cycle in an update-mode window | 0.99 or more | 1.00 (0.50 in 2.0) | r58 sign-off bench |
| Load-hit latency | 7 cycles or less | 7 | r58 sign-off bench |
| Cells after synthesis | about 82,000 | 109,071 | r58 synthesis |
| Final layout cells, SLVT share | 28% SLVT or less | 147,089 with 2,015 spares and ties, 22.4% | r58 spares-check-final |
| Die | at most 75,500 um2, 1.3:1 | 75,369 um2, 1.299 | r58 sign-off |
| Setup at SS, TT and FF, func and shift | 0 ps | +10.0, +93.3 and +136.0 ps; +3,482.5, +3,603.6 and +3,670.6 ps | r58 sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +11.4, +8.6 and +1.3 ps | r58 sign-off slack |
| Core clock skew and insertion, SS and FF | 60 ps and 380 ps or less | 37.8 and 342.7 ps, 28.1 and 227.8 ps | r58 spares-report-clock |
| Slew, capacitance, port buffers | within the limits | 13 of 13 | r58 sign-off electrical |
| Global-route overflow over the 25% reserve | 0 | 6,486 tracks (open) | r58 check-flow |
| Starting utilization | 62% within 2 points | 65.9% (open) | r58 check-floorplan |
| Setup behind the clock tree (estimate) | 0 ps | +2.8 ps | r58 check-flow |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r58 spares-check-route |
| Static drop per rail, power | 3% or less | VDD 2.13%, VSS 2.45%, 324.8 mW | r58 sign-off |
| DRC, LVS | clean | pass (160 of 800 windows), pass | r58 sign-off |
| Equivalence | proved | spares-equiv EQUIVALENT, equiv 6 of 6, rtl 7 of 7 | r58 |
| Scan shift, control outputs after reset | all chains, none unknown | 64 of 64, none unknown | r58 spares-scan-shift, spares-reset-x |
| Coverage, lines and branches | 90% or more | 99.6% and 99.5% | r58 sign-off |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | r58 sign-off |
| Spare stage: cells added, removed, resized, moved, nets rerouted | 2,015, 0, 0, 0, 465 at most | 2,015, 0, 0, 0, 465 | r58 sign-off frozen and goals |
| Largest distance from a cell to a spare of each kind | 33 um or less | 25.0 to 27.9 um | r58 spares-check-spares |

r58 built the layout of 9c95737 again exactly (layout d of r57): the same slack at each stage, and views equal to the committed ones (rebuilt 5 of 5). runs/r58_closing_2_1.rst gives the report lines.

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
