# Chukar-RAKE

Chukar-RAKE is the combined rake receiver and path searcher of a multimode handset modem, for cdma2000 1x and
WCDMA. It runs up to 256 contexts, each a finger that sends symbols to the combiner or a search window that
reports its eight strongest paths, through one array of 12 despreading lanes. It is one flat ASAP7 macro
clocked at 983.04 MHz, with nine SRAMs and its own clock tree, power grid and scan chains.

![Layout of the final database, cells coloured by unit, SRAMs in grey](runs/layout.png)

## Status

The design is signed off. `make signoff`, run as one command in a fresh clone of commit `c6d903f` with an
empty build folder, rebuilt everything from synthesis to the hand-off views and ended with **SIGNOFF PASS**
at `rake` (27 checks passed, none open), with every own check passing (runs record `signoff_c6d903f`,
figures in `runs/signoff.csv`). The release bars (`make signoff-release`) then passed on the same layout,
with all 33 recorded figures compared. `signoff/pending` has no rows. The RTL is frozen at commit `5540b98`
(specification, RTL freeze), with two later changes: `bbb8141` puts the register block's clock gates
behind parent gates for the power targets, and `c4f73ad` keeps inside their vectors five reads that
synthesis had warned of. Every figure below is from that run unless the source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 983.04 MHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +27.9 ps at SS, hold +8.6 ps at FF (36 of 36 slack items) | sign-off slack item |
| fabric clock `hclk` | 250 MHz, 100 ps setup uncertainty | met; worst hold is the `hwdata[28]` input at +8.6 ps | sign-off slack item |
| port budgets | 410 ps on samples and symbols, 510 ps on reports, 2.0 ns on AHB-Lite | constrained at the mean clock arrival; port registers within 11.8 ps of the mean (limit 50.9) | sign-off clocks item |
| modes | functional, and scan shift at 100 MHz on 16 chains | both timed; 15 chains of 1,059 to 1,060 core flops and one of 94 `hclk` flops shift through | sign-off slack item, `make check-scan` |
| outline | 3:2 at 53% starting utilization, die at most 42,306 um2 | 251.91 x 167.94 um (42,305.8 um2), 53.01% at the floorplan | sign-off goals item, floorplan log |
| pins | streams south in the backbone's order, AHB-Lite and clocks west | held by the floorplan check; `rake_pins.csv` in the views | `make check-targets`, CI |
| routing layers | M1 to M7 signals, M8 and M9 power | no net above M7, supply on M8 and M9; 0 opens, shorts or rule faults | sign-off routing and drc items |
| SLVT share | at most 32% of cells | 4.87% | `make check-cells` |
| clock gating | at least 90% of flops behind gates | 98.44% | `make check-cells` |
| static IR drop | under 2.5% per rail | VDD 0.650%, VSS 0.445% at the workload's power | sign-off ir item |
| idle power | at most 15% of full load | 11.3% (1.961 of 17.338 mW, standard cells at SS) | `make check-power` |
| quarter-duty power | at most 40% of full load | 34.3% (5.943 mW) | `make check-power` |
| throughput | 43.2 correlations a cycle, 3.6 a lane-cycle | 45.05, 3.754 | sign-off bench and goals items |
| context switch | next visit five cycles after the last | 5 cycles in every measured gap | sign-off bench item |
| size | about 67,000 cells, the first synthesis at 12 lanes (the first estimate of 50,000 left out the context table, profiles and drop map) | 66,903 cells after synthesis, 15,987 registers | synthesis log, specification's Sizes |
| hold repair | hold met at FF, repaired to 6 ps over the uncertainty | 3,901 hold cells (8,143 before the mend), hold +8.6 ps at FF | `reports/hold_cells.txt`, runs record `hold_cells` |
| testbench | self-checking, 90% coverage, 26 of 30 and 14 of 20 mutants | eleven runs pass, also at gate level; 99.775% lines, 98.743% branches; 27 of 30 and 18 of 20 | sign-off bench, gatesim, coverage and mutants items |
| equivalence | netlist equal to the RTL | sign-off equiv and rtl items pass; `make equivalence` proves the placed netlist without letting the RTL's unknown values take any value | sign-off; runs record `range_reads` |

Continuous integration (`.ci/run`) passed in a clean clone with an empty HOME on commit `0ddd75b`, whose
sources are those of `c6d903f`: 5 passed, 0 failed, in 10 minutes 38 seconds beside the release bars run.

Known limits and weaknesses:

- The DRC and LVS checks pass, but the SRAMs are black boxes drawn from their LEF pins, and their timing
  views are typical only, so every SRAM path is an estimate.
- The Liberty views of release 1.0 give `sym_ready` up to 10.5 ps more setup slack than the flat block,
  because the model writer leaves out an adder arc on that port's worst path. The view script now raises
  the port's setup constraint by what the arc takes, and its views agree with the flat block within 1 ps
  (runs record `views_readback`).
- Power analysed on parasitics extracted in the same session gives 14% less standard-cell power than on
  the flow's SPEF, although both hold the same values. Every power figure reads the SPEF. The cause was not
  confirmed (runs record `signoff_c6d903f`).
- The RTL supports 12 to 18 lanes, not 20.
- A window armed ahead of the write pointer is marked lost rather than waiting (specification, readiness
  and loss).

## Release 1.0

Release 1.0 is commit `5f31537`, tagged `v1.0`, which added this section. Its RTL, testbench, model,
constraints, flow, tools, checks and sign-off configuration are those of commit `c6d903f`, whose clean
`make signoff` ended with SIGNOFF PASS and whose release bars passed. The commits between them change
only documents and run records. After the release, the view script corrects the setup constraint of
`sym_ready` in the Liberty views (see Known limits).

- It holds the RTL at 12 lanes, the self-checking testbench and its reference model, the constraints of the
  functional and shift modes, the flow from synthesis to GDS, the project's own checks, the sign-off
  configuration, the documents and the run records.
- The hand-off views are built, not committed. `make signoff` rebuilds everything from a clean checkout and
  signs it off (about 65 minutes on 15 cores), `make views` writes the views into `build/flow/views`,
  `make views-readback` reads them back against the layout, and `make signoff-release` applies the release
  bars once the record is committed.
- Its known limits are those listed above and in the integration notes.
- `signoff/pending` has no rows.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, clocking, floorplan and sizes
- `doc/interface.rst`: ports, beats, registers and the outcome of colliding requests
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/integration.rst`: hand-off views and integration notes
- `tb/README.rst`: the testbench runs and what they leave out
- `runs/README.rst`: the table of flow runs and a record of each run that decided something

## Building

`make` builds the layout from synthesis to GDS, `make views` the hand-off views (GDS, LEF, Liberty, netlist,
SPEF, SDC, pin order, scan chains, clock insertion delay and power at three loads), `make views-readback` reads
them back against the layout, `make checks` the project's own checks, and `make signoff` all of it from a clean checkout
followed by the sign-off command, which records its figures in `runs/signoff.csv`. `make signoff-release`
then applies the release bars to the same layout. `.ci/run` is the test command of continuous integration. The build folder
`build/` may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and Python 3 with the
KLayout module, and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`). Synthesis,
place and route, the four-state simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`.
