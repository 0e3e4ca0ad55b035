# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner, with 35 SRAM macros, and is handed to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan by unit: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit.

## Current release

The current release is 1.2, commit 31f4b32. It is ECO 2 on the signed-off 1.1 layout: 155 groups of spare cells in the base layers, so that later fixes can be made in metal only (doc/eco2.rst). The function, pins, abstract and every 1.1 cell and wire stay as they were, but for the clock leaves that feed the spare flops. views/eco2/stpw_spares.tsv lists the spares for the chip team's later ECOs, and doc/layout_eco2.png shows them. The closing run r53 (`make signoff SIGNOFF_ARGS=--record` on a clean checkout with build/ empty) rebuilt 1.0 with r48's figures, applied ECO 1 with r51's and ECO 2, passed every project check and ended SIGNOFF PASS on signoff/stpw_eco2.toml. The release run on the same build (`signoff run signoff/stpw_eco2.toml -j 4 --release`) ended SIGNOFF PASS with record 20 of 20. Release 1.2 is signed off.

Still open: global-route overflow of 4,223 tracks (the only row in signoff/pending), DRC on 160 of 800 windows, LVS without device extraction, and SRAM views that are typical only, so every figure through a macro is an estimate. Hold at FF is thin (+3.1 ps). No run has been made on a machine twice as slow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Host requests and fills per cycle, sustained | 0.99 or more | 1.00 and 1.00 | r53 sign-off bench |
| Load-hit latency | 7 cycles or less | 7 | r53 sign-off bench |
| Cells after synthesis (patched RTL) | about 82,000 | 97,617 | r53 sign-off |
| Final layout cells, SLVT share | 28% SLVT or less | 125,669 with 2,015 spares and ties, 17.5% | r53 eco2-check-final |
| Die | at most 75,500 um2, 1.3:1 | 75,369 um2, 1.299 | r53 sign-off |
| Setup at SS, TT and FF, func | 0 ps | +10.0, +97.0 and +139.6 ps | r53 release run |
| Setup at SS, TT and FF, shift | 0 ps | +3,367.6, +3,551.0 and +3,651.2 ps | r53 release run |
| Hold at SS, TT and FF, both modes | 0 ps | +9.6, +9.0 and +3.1 ps | r53 release run |
| Core clock skew and insertion, SS and FF | 60 ps and 380 ps or less | 33.0 and 317.0 ps, 31.0 and 215.5 ps | r53 eco2-report-clock |
| Slew, capacitance, port buffers | within the limits | 13 of 13 | r53 sign-off electrical |
| Global-route overflow over the 25% reserve | 0 | 4,223 tracks (open) | r53 check-flow of 1.0 |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | r53 eco2-check-route |
| Static drop per rail, power | 3% or less | VDD 2.12%, VSS 2.43%, 315.2 mW | r53 sign-off |
| DRC, LVS | clean | pass (160 of 800 windows), pass | r53 sign-off |
| Equivalence | proved | eco2-equiv EQUIVALENT, equiv 6 of 6, rtl 7 of 7 | r53 |
| Scan shift, control outputs after reset | all chains, none unknown | 64 of 64 (spare flops off them), none unknown | r53 eco2-scan-shift, eco2-reset-x |
| Coverage, lines and branches | 90% or more | 99.2% and 99.0% | r53 sign-off |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | r53 sign-off |
| ECO 2: cells added, removed, resized, moved, nets rerouted | 2,015, 0, 0, 0, 465 at most | 2,015, 0, 0, 0, 450 | r53 sign-off frozen |
| Largest distance from a 1.1 cell to a spare of each kind | 33 um or less | 24.1 to 25.9 um | r53 eco2-check-spares |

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
