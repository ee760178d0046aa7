# Chukar-RAKE

Chukar-RAKE is the combined rake receiver and path searcher of a multimode handset modem, for cdma2000 1x and
WCDMA. It runs up to 256 contexts, each a finger that sends symbols to the combiner or a search window that
reports its eight strongest paths, through one array of 12 despreading lanes. It is one flat ASAP7 macro
clocked at 983.04 MHz, with nine SRAMs and its own clock tree, power grid and scan chains.

![Layout](runs/layout.png)

## Status

The design is **not signed off**. The table gives each target of the specification against the measured
figure, with the commit and run that gave it. Open items stand in `signoff/pending` with their figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 983.04 MHz, SS, 5% OCV | to be measured | |

## Documents

- `doc/spec.rst`: the specification, with the pipeline, clocking and floorplan
- `doc/interface.rst`: ports, beats, registers and the outcome of colliding requests
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/integration.rst`: hand-off views and integration notes
- `runs/README.rst`: the table of flow runs and a record of each run that decided something

## Building

`make` builds the layout from synthesis to GDS, `make views` the hand-off views, `make checks` the project's
own checks, and `make signoff` all of it from a clean checkout followed by the sign-off command. `.ci/run` is
the test command of continuous integration. The build folder `build/` may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and Python 3 with the
KLayout module, and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`). Synthesis,
place and route, the four-state simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`.
