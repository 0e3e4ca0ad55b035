# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner, with 35 SRAM macros, and is handed to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan by unit: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit.

## Current release

The current release is 2.3, commit c8844fc. It is a new layout from the RTL, which mends a defect of 2.2 in the cache update of update-mode puts: a put slot that owed a part-line update read the line only in a cycle in which no load could read its bank, so while loads hit that bank every cycle the read never came, the slot stayed busy, and no later put of any line was issued although the entries had closed. A slot's read that a hit has kept back now goes first in the next cycle, and the load waits that cycle. The outline, pins and LEF abstract are those of 1.0 to 2.2, and the layout carries the spare cells as the flow's last stage (doc/spares.rst). doc/release.rst lists the changes of behaviour.

**Release 2.3 is signed off.** The closing run r62 (`make signoff SIGNOFF_ARGS=--record` on a clean clone of c8844fc with build/ empty, at 8 threads) passed every project check of both layouts (with the utilization and overflow items open, as signoff/pending lists them) and ended `SIGNOFF PASS stpw: 30 passed; not applicable: antenna, levels, faults, record`, 145 minutes for the whole target. A release run on the same build, `make signoff SIGNOFF_ARGS=--release`, then ended `SIGNOFF PASS stpw: 31 passed; not applicable: antenna, levels, faults`, with the record check comparing r62's 22 figures (151 minutes). Later commits change documents and run records only.

Still open: global routing overflows by 4,714 tracks and the starting utilization is 64.9% in the fixed outline against 62% within 2 points (the two rows of signoff/pending; the layout routes with 0 violations and meets timing), DRC on 160 of 800 windows, LVS without device extraction, and SRAM views that are typical only, so every figure through a macro is an estimate. The worst hold, +9.5 ps at FF, ends at a data macro's write data, whose view is typical only. No run has been made on a machine twice as slow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests, fills and whole-line stores per cycle, sustained | 0.99 or more | 1.00, 1.00 and 1.00 | r62 sign-off bench |
| Whole-line stores per cycle in an update-mode window | 0.99 or more | 1.00 (0.50 in 2.0) | r62 sign-off bench |
| Stores to lines whose gets are outstanding, update-mode window | 0.99 or more (one request per cycle) | 1.000 in every case (0.63 to 0.95 in 2.1) | r59 `make bench-run`, `+test=live_get_store_rate`, which passes in r62's sign-off bench |
| Puts of closed entries while loads hit their bank every cycle, update-mode window | issued when the entry closes | 36 to 43 cycles after the store, timeout 30 (never while the loads went on, in 2.2); loads at 0.976 to 0.988 per cycle | r61 `make bench-run`, `+test=update_read_behind_hits`, which passes in r62's sign-off bench |
| Load-hit latency | 7 cycles or less | 7 | r62 sign-off bench |
| Cells after synthesis | about 82,000 | 104,834 | r62 synthesis |
| Final layout cells, SLVT share | 28% SLVT or less | 140,288 with 2,015 spares and ties, 19.3% | r62 spares-check-final |
| Die | at most 75,500 um2, 1.3:1 | 75,369 um2, 1.299 | r62 sign-off |
| Setup at SS, TT and FF, func and shift | 0 ps | +13.2, +96.1 and +141.1 ps; +3,433.3, +3,592.4 and +3,656.4 ps | r62 sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +16.5, +20.9 and +9.5 ps | r62 sign-off slack |
| Core clock skew and insertion, SS and FF | 60 ps and 380 ps or less | 35.7 and 330.1 ps, 27.9 and 219.9 ps | r62 spares-report-clock |
| Slew, capacitance, port buffers | within the limits | 13 of 13 | r62 sign-off electrical |
| Global-route overflow over the 25% reserve | 0 | 4,714 tracks (open) | r62 check-flow |
| Starting utilization | 62% within 2 points | 64.9% (open) | r62 check-floorplan |
| Setup behind the clock tree (estimate) | 0 ps | +4.1 ps | r62 check-flow |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r62 spares-check-route |
| Static drop per rail, power | 3% or less | VDD 2.14%, VSS 2.45%, 322.0 mW | r62 sign-off |
| DRC, LVS | clean | pass (160 of 800 windows), pass | r62 sign-off |
| Equivalence | proved | spares-equiv EQUIVALENT, equiv 6 of 6, rtl 7 of 7 | r62 |
| Scan shift, control outputs after reset | all chains, none unknown | 64 of 64, none unknown | r62 spares-scan-shift, spares-reset-x |
| Coverage, lines and branches | 90% or more | 99.6% and 99.4% | r62 sign-off |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | r62 sign-off |
| Spare stage: cells added, removed, resized, moved, nets rerouted | 2,015, 0, 0, 0, 465 at most | 2,015, 0, 0, 0, 465 | r62 sign-off frozen and goals |
| Largest distance from a cell to a spare of each kind | 33 um or less | 24.1 to 30.7 um | r62 spares-check-spares |

r62 built the layout of r61 again, with views equal to the committed ones (rebuilt 5 of 5). runs/r61_update_read_first.rst gives the cause, the mend and the first layout, and runs/r62_closing_2_3.rst the report lines of the closing run.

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
