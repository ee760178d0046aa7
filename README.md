# Chukar-RAKE

Chukar-RAKE is the combined rake receiver and path searcher of a multimode handset modem, for cdma2000 1x and
WCDMA. It runs up to 256 contexts, each a finger that sends symbols to the combiner or a search window that
reports its eight strongest paths, through one array of 12 despreading lanes. It is one flat ASAP7 macro
clocked at 983.04 MHz, with nine SRAMs and its own clock tree, power grid and scan chains. Release 1.1 is the
release 1.0 layout changed by one functional ECO, so that a context armed ahead of the write pointer waits for
its chips. Release 1.2, a second ECO on the 1.1 layout that fixes faults of the scheduler, is signed off
(Release 1.2 below).

![Layout of the release 1.2 database, cells coloured by unit, SRAMs in grey](runs/layout.png)

## Status

Release 1.1 is signed off. `make signoff`, run as one command in a fresh clone of commit `29ae116` beside the
locked limits, with an empty build folder, rebuilt release 1.0 from synthesis to the hand-off views, made the
ECO of release 1.1 on it and its views, and ended with **SIGNOFF PASS** at `rake` (28 passed) and at
`rake_eco` (29 passed, the frozen and ECO size goals among them), with every own check passing on both
layouts (runs record `eco_ahead`, figures of both in `runs/signoff.csv`). It took 153 minutes on 15 cores.
The 1.0 stages gave the same `6_final.def` as the 1.0 clean run, and the 1.0 figures came out unchanged.
`signoff/pending` has no rows. The release bars (`signoff run --release`) then ran to the end on both layouts
of that clean run, side by side in a clone of commit `5ea788b`, whose sources differ from `29ae116` only in
documents: **SIGNOFF PASS** at `rake` (29 passed, in 111 minutes) and at `rake_eco` (30 passed, the record's 33
figures compared, in 116 minutes). Lines are in runs record `eco_faults`. Every figure below is from the clean
run unless the source says otherwise.

Release 1.2 is signed off. `make signoff`, run as one command in a fresh clone of commit `6d5648c` beside
the locked limits, with an empty build folder, rebuilt all three layouts: release 1.0 with the same
`6_final.def` as its sign-off runs (MD5 `4a0267ee4f640b6b83dbc9d3d0d0a43d`), release 1.1 with the same
`7_final.def` (MD5 `0be7c78ec16a65b696e668b1dbab6bc8`), and release 1.2 (`7_final.def` MD5
`bf10c3efcb12fe8f12fab3d2fd1ca683`). It ended with **SIGNOFF PASS** at `rake` (28 passed), at `rake_eco` (29
passed) and at `rake_eco2` (29 passed, the frozen check, the ECO size goals and 26 of 30 mutants among them),
with every own check passing on all three layouts (cells, power at three loads, scan shift, four-state
reset). It took 233 minutes on 15 cores, with the release bars running beside it for its last two hours, and
its figures equal the committed `runs/signoff.csv`. `signoff/pending` has no rows. The release bars (`signoff run --release`) then ran to the
end on the three layouts of that run, copied into a second clone of `6d5648c`: **SIGNOFF PASS** at `rake` (29
passed), at `rake_eco` (30 passed) and at `rake_eco2` (30 passed), each with the record's 33 figures
compared. Lines are in runs record `eco_faults` (Sign-off, Release bars). The figures of release 1.2 in the
table below are from the clean run of `6d5648c`; an earlier clean run of `4afc43f` gave the same layouts and
figures but 25 of 30 mutants, before the bench's robust scenario.

| target | specification | release 1.2 | release 1.1 | release 1.0 | source |
|---|---|---|---|---|---|
| core clock `clk` | 983.04 MHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +22.7 ps at SS (the flow's own timer reads +3.9 ps), hold +8.7 ps at FF | setup +25.2 ps at SS (the flow's own timer reads +3.7 ps on the patch's worst path), hold +8.4 ps at FF | setup +27.9 ps at SS, hold +8.6 ps at FF | sign-off slack item (36 of 36) |
| fabric clock `hclk` | 250 MHz, 100 ps setup uncertainty | met | met | met; worst hold is the `hwdata[28]` input at +8.6 ps | sign-off slack item |
| port budgets | 410 ps on samples and symbols, 510 ps on reports, 2.0 ns on AHB-Lite | constrained at the mean clock arrival, as 1.0 | constrained at the mean clock arrival, as 1.0 | port registers within 11.8 ps of the mean (limit 50.9) | sign-off clocks item |
| modes | functional, and scan shift at 100 MHz on 16 chains | both timed, chains shift through | both timed, chains shift through | both timed; 15 chains of 1,059 to 1,060 core flops and one of 94 `hclk` flops | sign-off slack item, `make check-scan` |
| outline | 3:2 at 53% starting utilization, die at most 42,306 um2 | unchanged (frozen item) | unchanged (frozen item) | 251.91 x 167.94 um (42,305.8 um2), 53.01% at the floorplan | sign-off goals item |
| pins | streams south in the backbone's order, AHB-Lite and clocks west | unchanged (frozen item) | unchanged (frozen item) | held by the floorplan check; `rake_pins.csv` in the views | `make check-targets`, CI |
| routing layers | M1 to M7 signals, M8 and M9 power | no net above M7; 0 opens, shorts or rule faults | no net above M7; 0 opens, shorts or rule faults | the same | sign-off routing and drc items |
| SLVT share | at most 32% of cells | 10.40% | 5.37% | 4.87% | `make check-cells` |
| clock gating | at least 90% of flops behind gates | 98.44% | 98.44% | 98.44% | `make check-cells` |
| static IR drop | under 2.5% per rail | VDD 0.650%, VSS 0.468% | VDD 0.650%, VSS 0.449% | VDD 0.650%, VSS 0.445% | sign-off ir item |
| idle power | at most 15% of full load | 13.1% (2.418 of 18.487 mW) | 11.7% (2.039 of 17.421 mW) | 11.3% (1.961 of 17.338 mW) | `make check-power`, standard cells at SS |
| quarter-duty power | at most 40% of full load | 35.1% (6.494 mW) | 34.6% (6.024 mW) | 34.3% (5.943 mW) | `make check-power` |
| throughput | 43.2 correlations a cycle, 3.6 a lane-cycle | 45.05, 3.754 | 45.05, 3.754 | 45.05, 3.754 | sign-off bench and goals items |
| context switch | next visit five cycles after the last | 5 cycles in every measured gap | 5 cycles in every measured gap | the same | sign-off bench item |
| size | about 67,000 cells, the first synthesis at 12 lanes (the first estimate of 50,000 left out the context table, profiles and drop map) | 67,907 cells in the patched synthesis; 91,013 placed cells, 12,732 added and 10,294 removed by the ECO | 66,779 cells in the patched synthesis; 88,575 placed cells, 4,928 added and 2,573 removed by the ECO | 66,903 cells after synthesis, 15,987 registers; 86,220 placed cells | synthesis log, `reports/hold_cells.txt`, sign-off frozen item |
| hold repair | hold met at FF, repaired to 6 ps over the uncertainty | 3,962 hold cells | 3,899 hold cells | 3,901 hold cells (8,143 before the mend) | `reports/hold_cells.txt`, runs record `hold_cells` |
| testbench | self-checking, 90% coverage, 26 of 30 and 14 of 20 mutants | twelve runs pass, also at gate level; 99.703% lines, 98.772% branches; 26 of 30 and 18 of 20 | twelve runs pass, also at gate level; 99.775% lines, 98.743% branches; 27 of 30 and 18 of 20 | eleven runs pass, also at gate level; 99.775% lines, 98.743% branches; 27 of 30 and 18 of 20 | sign-off bench, gatesim, coverage and mutants items |
| equivalence | netlist equal to the RTL | sign-off equiv (against the synthesis of both patches) and rtl items pass; each ECO round proved against that synthesis | sign-off equiv (against the patched synthesis) and rtl (against the patched RTL) items pass; each ECO round proved against the patched synthesis | sign-off equiv and rtl items pass; `make equivalence` proves the placed netlist | sign-off; runs records `eco_ahead`, `range_reads` |

Continuous integration (`.ci/run`) runs the lock, design and bench items of the newest patched design,
release 1.2, and no longer those of release 1.1, which the sign-off runs cover. It passed in a clean clone
with an empty HOME on commit `095986a`, whose sources are those of this commit: 7 passed, 0 failed, in 15
minutes 32 seconds beside other runs on the machine (on `4afc43f` in 18 minutes 28 seconds). For release 1.1
it passed on commit `dd4b4bd` in 17 minutes 14 seconds.

Known limits and weaknesses:

- The DRC and LVS checks pass, but the SRAMs are black boxes drawn from their LEF pins, and their timing
  views are typical only, so every SRAM path is an estimate.
- The Liberty views of the release 1.0 commit give `sym_ready` up to 10.5 ps more setup slack than the flat
  block, because the model writer leaves out an adder arc on that port's worst path. The view script now
  raises the port's setup and hold constraints by what the arc takes, and the views of both releases built by
  it agree with the flat block within 1 ps (runs record `views_readback`).
- Power analysed on parasitics extracted in the same session gives 14% less standard-cell power than on
  the flow's SPEF, although both hold the same values. Every power figure reads the SPEF. The cause was not
  confirmed (runs record `signoff_c6d903f`).
- The RTL supports 12 to 18 lanes, not 20.
- Releases 1.0 and 1.1 share faults of the scheduler: two fingers that take turns can send wrong symbols, a
  lone finger lost while held after its next visit's reads began is not cancelled, and a ready context not
  picked for more than 4,096 chips, or a window whose report is held that long, runs on overwritten chips. A
  window at dwell 1 or later whose next group lies ahead of the write pointer is marked lost. `ID` reads
  version 1 in both. Release 1.2 fixes them (design review, Release 1.2 review; Release 1.2 below).
- In the 1.2 bench, three `backpressure` scenarios time their stop of the symbol stream from a finger's
  first visit, whose start moves with the run's history. They pass with the sign-off's clock periods, but
  one of them fails on the 1.2 RTL with `hclk` at 4 ns (runs record `eco_faults`, Sign-off).
- In release 1.1 the flow's own timer reads the worst path of the patch at +3.7 ps of setup slack at SS, where
  sign-off reads +25.2 ps. The difference comes from the router's extraction, which gives about 9% more wire
  capacitance than sign-off's from the same layout and rules; the timers themselves differ by about 1 ps.
  Sign-off's figure is the margin (runs record `eco_faults`, The two timers).
- The ECO of release 1.1 copies whole fan-in cones, so it adds 4,928 cells for a change that makes the
  synthesis 124 cells smaller. Proved reuse of old nets cuts that copy to 1,178 gates (runs record
  `eco_reuse`), but was not used for a signed-off layout.

## Release 1.2

Release 1.2 is release 1.1 plus a second functional ECO, `eco/faults.patch`, applied after
`eco/ahead.patch`. It fixes the scheduler faults that releases 1.0 and 1.1 share and makes `ID` read version 2
(design review, Release 1.2 review; interface, Registers and Contexts and the write pointer). It is signed off
at commit `6d5648c` (Status above).

- The patch. Each fault was reproduced first by a deterministic scenario joined to an existing run, seen
  failing on 1.1, then fixed. All twelve runs of `eco/faults.json` pass on the patched design in Verilator
  (344,401 core cycles) and at gate level. The fixes were reviewed before the patch was final; findings F1 to
  F13 are in the design review with their covering runs. Two abort cases that the fixes handle are reached
  by no run.
- The layout. `make eco2-layout` synthesizes the patched copy, names its clock gates as the 1.1 layout does,
  copies the changed cones into the 1.1 database in rounds proved against the patched synthesis, adds the
  one new register, places the new cells around the locked 1.1 cells, repairs the patch's paths on their
  global routes, routes the touched nets once and repairs hold on the routed wires. The routing is clean and
  the flow's own timer reads +3.9 ps of setup at SS; sign-off reads +22.7 ps (runs record `eco_faults`).
- Sign-off. Every check of `rake_eco2` passes, with and without the release bars: the frozen check (no 1.1
  cell moved or resized; ports, pins, outline and clock tree unchanged), the ECO size goals, timing, power,
  IR drop, DRC, LVS, equivalence, the bench, gate-level simulation, coverage and mutants. The views are built
  and read back, and the own checks pass.

What stays open or weak:

- The mutant check passes at 26 of 30, the bar. The four survivors and what is known of each are in runs
  record `eco_faults`, Sign-off: for two of them no input that the specification allows was found to reach
  an output, one moves a loss or a ready bit by a few cycles, and one changes only the clock gating of the
  lane array. A fifth, a read abort that ignores the distance, is caught by the bench's robust
  `backpressure` scenario since commit `095986a`; the clean run of `4afc43f`, before it, caught 25.
- Size. The ECO adds 12,732 cells and removes 10,294, against 4,928 and 2,573 for 1.1, because the cones of
  the context table, the scheduler and the context store are copied whole. Reuse of proved 1.1 nets everywhere
  copied 4,960 gates but missed setup by 245 ps at global route.
- `ahead` took 36 s of wall time with the sign-off's plusargs on a loaded machine, near the 40 s that the
  sign-off allows a run of the bench.

## Release 1.1

Release 1.1 is release 1.0 plus the ECO of `eco/ahead.patch`, signed off at commit `29ae116`. What changes
for the host (interface, Contexts and the write pointer):

- A context may be armed up to 1,024 chips ahead of the write pointer. It waits and runs once its chips are
  written. Release 1.0 marks it lost.
- A context that the host cleared is enabled again without a new word only within 2,048 chips of the clear,
  and a lost context only with a new word.
- After a core reset, while fewer than 1,024 chips have been written, only positions at or after chip 0 are
  armed.

The RTL, bench and model in `rtl/`, `tb/` and `model/` are those of release 1.0, and `make` still builds the
1.0 layout from them (`build/flow`). `make eco-layout` applies the patch to a copy in `build/eco/source`,
synthesizes it with the 1.0 script and changes the 1.0 database (`build/eco/flow`): it copies the fan-in cones
of the changed registers from the patched synthesis, removes the gates that no longer drive anything, places
the new cells around the locked 1.0 cells, routes only the touched nets, repairs the patch's paths, fills and
writes GDS. Each round of copied cones is proved equal to the patched synthesis. The sign-off configuration
`signoff/rake_eco.toml` compares the result with the 1.0 layout and bounds the ECO's size. The record is runs
record `eco_ahead`. The hand-off views of release 1.1 are in `build/eco/flow/views` (`make eco-views`).

## Release 1.0

Release 1.0 is commit `5f31537`. Its RTL, testbench, model, constraints, flow, tools, checks and sign-off
configuration are those of commit `c6d903f`, whose clean `make signoff` ended with SIGNOFF PASS and whose
release bars passed. The repository holds no tag for it. The commits up to `5eafb44` change only documents
and run records. Later commits add release 1.1 and change the view script, which corrects the setup and hold
constraints of `sym_ready` in the Liberty views (see Known limits). The clean run of release 1.1 rebuilt the
1.0 layout with the same `6_final.def` (MD5 `4a0267ee4f640b6b83dbc9d3d0d0a43d`).

## Documents

- `doc/spec.rst`: the specification, with the pipeline, clocking, floorplan and sizes
- `doc/interface.rst`: ports, beats, registers and the outcome of colliding requests
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/integration.rst`: hand-off views and integration notes
- `tb/README.rst`: the testbench runs and what they leave out
- `runs/README.rst`: the table of flow runs and a record of each run that decided something

## Building

`make` builds the 1.0 layout from synthesis to GDS, `make views` the hand-off views (GDS, LEF, Liberty, netlist,
SPEF, SDC, pin order, scan chains, clock insertion delay and power at three loads), `make views-readback` reads
them back against the layout, and `make checks` runs the project's own checks. `make eco-layout`,
`make eco-views`, `make eco-readback` and `make eco-checks` do the same for release 1.1, and the `eco2-`
targets for release 1.2. `make signoff` builds
all of it from a clean checkout, runs the sign-off command on the three layouts, each as soon as its views are
written, and the own checks on each, and records the figures in `runs/signoff.csv`. The last clean run, at `6d5648c`, covered all three and took
233 minutes on 15 cores beside the release bars (207 minutes alone, at `4afc43f`); one of 1.0 and 1.1 took 153
minutes. `make signoff-release` then applies the release bars to the three layouts side by side. Each sign-off
run holds 8 to 12 GB for its whole length: on 47 GB, five at once exhausted the memory. `.ci/run` is the test command of
continuous integration. The build folder `build/` may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and Python 3 with the
KLayout module, and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`). Synthesis,
place and route, the four-state simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`.
