# stpw: store-to-put window cache

stpw is the store-to-put window cache of an HPC network adapter. Host stores to a mapped window become remote puts, and host loads become gets, served from a 32 KiB four-way cache of remote lines. A register ring on its own 250 MHz clock writes the 128 window descriptors. The block is implemented flat in ASAP7 at 1.41 GHz (709 ps) at the SS corner, with 35 SRAM macros, and is handed to chip integration as a hard block with the views that doc/integration.rst describes.

<img src="doc/layout_floorplan.png" alt="stpw floorplan by unit" width="560">

The picture shows the floorplan by unit: the four bank blocks of data macros at the north and south edges with their channels, the window table in the north gap, the store register files in the south gap, and the standard cells coloured by top-level unit.

## Current release

The current release is 2.0, commit {{COMMIT}}. It is a new layout from the RTL, which mends the RTL defects found in 1.2: a faulting load that could hang the block, misses and update-mode puts starved by streams of hits, whole-line stores taken at one per 3 cycles, a load that missed an invalidation two cycles ahead of it, and a stream reserve of 63 that wrapped. The outline, pins and LEF abstract are those of 1.0 to 1.2, and the layout carries the spare cells of 1.2 as the flow's last stage (doc/spares.rst). doc/release.rst lists the changes of behaviour. {{SIGNOFF}}

Still open: the estimate behind the clock tree misses setup by 1.3 ps on two port paths and global routing overflows by 8,174 tracks (the two rows of signoff/pending; the routed layout meets timing and routes with 0 violations), DRC on {{DRC}} windows, LVS without device extraction, and SRAM views that are typical only, so every figure through a macro is an estimate. Hold at FF is thin ({{HOLDFF}}). In an update-mode window whole-line stores are taken at 0.50 per cycle, since each update takes a pipeline slot. No run has been made on a machine twice as slow.

{{TABLE}}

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
