# Chukar-RAKE

Chukar-RAKE is the combined rake receiver and path searcher of a multimode handset modem, for cdma2000 1x and
WCDMA. It runs up to 256 contexts, each a finger that sends symbols to the combiner or a search window that
reports its eight strongest paths, through one array of 12 despreading lanes. It is one flat ASAP7 macro
clocked at 983.04 MHz, with nine SRAMs and its own clock tree, power grid and scan chains.

![Layout of the final database, cells coloured by unit, SRAMs in grey](runs/layout.png)

## Status

A whole sign-off run on the layout of RTL and flow commit `bbb8141` ends with **SIGNOFF PASS** (runs record
`signoff_bbb8141`, figures in `runs/signoff.csv`), and the project's own checks pass on the same database.
The planned size is now about 67,000 cells (specification, Sizes). The RTL is frozen at commit `5540b98`
(specification, RTL freeze). Two changes came later. `bbb8141` puts the register block's clock gates behind
parent gates for the power targets, and `c4f73ad` keeps inside their vectors five reads that synthesis had
warned of. The layout and sign-off figures below are those of `bbb8141`, before the hold cell work of
`1de4321` (runs record `hold_cells`).

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 983.04 MHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +34.1 ps, hold +10.5 ps at the worst corners in sign-off (36 of 36 slack items); +20.6 and +11.0 ps in the flow's own timer | flow and RTL at `bbb8141`, final report (runs table row `regs_gating`); runs record `signoff_bbb8141` |
| fabric clock `hclk` | 250 MHz, 100 ps setup uncertainty | met, setup slack over 1.5 ns | same run |
| port budgets | 410 ps on samples and symbols, 510 ps on reports, 2.0 ns on AHB-Lite | constrained at the mean clock arrival; port registers within 10.8 ps of the mean | same run |
| modes | functional, and scan shift at 100 MHz on 16 chains | both timed; 15 chains of 1,059 to 1,060 core flops and one of 94 fabric flops shift through | `make check-scan`, runs record `scan_shift` |
| floorplan | 3:2 at 53% starting utilization | 251.91 x 167.94 um, 53.05% | same run |
| pins | streams south in the backbone's order, AHB-Lite and clocks west | held by the floorplan check | `make check-targets`, CI |
| routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, power straps on M8 and M9; sign-off routing item passes | runs records `lanes_12` and `signoff_bbb8141` |
| SLVT share | at most 32% of cells | 4.08% | `make check-cells` on the same run, runs record `power_loads` |
| static IR drop | under 2.5% per rail | VDD 0.48%, VSS 0.52% at the workload's power; 1.44% and 1.06% at the flow's 62.3 mW estimate | sign-off ir item on `bbb8141`; `make ir` on the frozen RTL's layout |
| idle power | at most 15% of full load | 12.3% (2.160 of 17.512 mW), 20.4% before `bbb8141` | `make check-power` on the same run, runs record `power_loads` |
| quarter-duty power | at most 40% of full load | 35.0% (6.133 mW), 40.9% before `bbb8141` | same run |
| clock gating | at least 90% of flops behind gates | 98.44% | `make check-cells` on the same run |
| throughput | 43.2 correlations a cycle, 3.6 a lane-cycle | 45.05, 3.754 | testbench `workload` run |
| context switch | next visit five cycles after the last | 5 cycles in every measured gap | testbench `workload` and `mixed` runs |
| size | about 67,000 cells, the first synthesis at 12 lanes (first estimate 50,000, which left out the context table, profiles and drop map) | 67,079 cells at 12 lanes (78,696 at 16) | synthesis at `bbb8141`, runs record `first_placement` and the specification's Sizes |
| testbench | self-checking, 90% coverage, 26 of 30 and 14 of 20 mutants | eleven runs pass; 99.62% lines, 98.57% branches; 27 of 30 and 18 of 20 on `5540b98`; the mutants item passes on `bbb8141` | runs record `testbench_signoff` |
| equivalence | netlist equal to the RTL | proved on the placed netlist of `bbb8141`; sign-off equiv and rtl items pass; on `c4f73ad` proved without letting unknown values of the RTL take any value | `make equivalence`, runs records `equivalence`, `signoff_bbb8141` and `range_reads` |

Known weaknesses, not yet mended:

- `make signoff` as one command from a clean checkout was not run in this form: the flow, the sign-off run and the
  own checks ran one after the other on the same database.
- The DRC and LVS checks pass, but the SRAMs are black boxes drawn from their LEF pins.
- The passing sign-off run read a second synthesis of the same RTL (67,070 cells), written during the run;
  its equiv and rtl items proved the final netlist equal to it and to the RTL (runs record `signoff_bbb8141`).
- No read in the RTL passes the end of its vector since `c4f73ad`, and equivalence of its placed netlist is
  proved without letting the RTL's unknown values take any value. Its testbench, coverage, mutants and unit
  testbenches pass, but its layout, gate-level simulation and whole sign-off have not been run (runs record
  `range_reads`).
- The RTL supports 12 to 18 lanes, not 20.
- The SRAM timing views are typical only, so every SRAM path is an estimate.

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
followed by the sign-off command. `.ci/run` is the test command of continuous integration. The build folder
`build/` may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and Python 3 with the
KLayout module, and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`). Synthesis,
place and route, the four-state simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`.
