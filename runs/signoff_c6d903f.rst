Clean sign-off run at commit c6d903f
====================================

``make signoff`` ran as one command in a fresh clone of commit ``c6d903f``, with ``build/`` a new, empty
link to a cache folder and nothing else using that folder. It rebuilt the flow from synthesis to GDS and
the hand-off views with 8 threads, ran ``signoff run signoff/rake.toml -j 4 --record --out
build/signoff/rake`` and then the project's own checks (``make checks``). It started at 09:35 UTC, took
65 minutes (3,897 s), and ended with SIGNOFF PASS and every own check passing (exit 0). ``runs/signoff.csv`` is the
record that the run wrote.

Sign-off lines
--------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  crossings    9 of 9 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 635 s
    PASS  slack        36 of 36 items passed, 638 s
    PASS  corners      11 of 11 items passed, 638 s
    PASS  macros       11 of 11 items passed, 676 s
    PASS  power        4 of 4 items passed, 1231 s
    PASS  coverage     7 of 7 items passed, 1320 s
    PASS  bench        15 of 15 items passed, 1362 s
    PASS  exceptions   3 of 3 items passed, 1578 s
    PASS  constrained  19 of 19 items passed, 1578 s
    PASS  clocks       16 of 16 items passed, 1578 s
    PASS  sdc          21 of 21 items passed, 1578 s
    PASS  routing      6 of 6 items passed, 1662 s
    PASS  rtl          7 of 7 items passed, 1695 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  gatesim      22 of 22 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 2790 s
    PASS  mutants      2 of 2 items passed, 3081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rake: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable in a fresh clone, because the locked copy of the limits lies beside the
development checkout only. ``signoff lock`` in that checkout, on the same commit, printed ``LOCK PASS``
(0 of 1 locked files missing or changed).

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
Setup slack, worst corner              +27.9 ps (func, SS)
Hold slack, worst corner               +8.6 ps (func and shift, FF)
Die                                    251.91 x 167.94 um, 42,305.8 um2 (goal at most 42,306)
Floorplan utilization                  53.01%
Cells after synthesis                  66,903 (15,987 registers); sign-off counts 66,731 without
                                       buffers and ties
Cell area                              13,267.0 um2 with taps, fill left out (hold report);
                                       13,072.5 um2 in ``runs/signoff.csv``
Hold cells                             3,901 (``reports/hold_cells.txt``)
Static IR drop at the workload         VDD 0.650%, VSS 0.445% (limit 2.5%)
Sign-off power at the workload         30.85 mW, SRAMs at the specification's figures
Throughput                             45.05 correlations a cycle, 3.754 a lane-cycle
Coverage                               99.775% of lines, 98.743% of branches
Mutants                                27 of 30, and 18 of 20 in control logic
DRC, LVS, routing                      pass (258 deck rules, 0 opens, shorts or rule faults)
=====================================  ==========================================================

Own checks
----------

::

    cells: 79520 logic cells, 3870 SLVT, 4.87%
    cells: 15987 flops, 15738 behind a clock gate, 98.44%
    power: workload   31.287 mW total,  13.949 mW macros,   17.338 mW standard cells, activity on 100.0% of pins
    power: idle        3.132 mW total,   1.171 mW macros,    1.961 mW standard cells, activity on 100.0% of pins
    power: quarter    11.219 mW total,   5.276 mW macros,    5.943 mW standard cells, activity on 100.0% of pins
    power: idle     11.3% of full load, limit 15%, met
    power: quarter  34.3% of full load, limit 40%, met
    SCAN PASS
    XPROP PASS
    checks: all passed

All 16 chains shifted 200 bits through (15 of 1,059 or 1,060 core flops and one of 94 ``hclk`` flops).

Worst paths
-----------

Setup at SS, functional mode, from the sign-off's timing report. The path runs through the energy
pipe's squaring adder:

::

    Startpoint: u_energy_acc.gen_pipe[3].u_pipe.s2_square_q[0]$_DFF_P_
    Endpoint: u_energy_acc.gen_pipe[3].u_pipe.s3_square[23]$_DFF_P_
                    0.0212    0.0008    0.4613 ^ u_energy_acc.gen_pipe[3].u_pipe.s2_square_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     3    2.7229    0.0539    0.1024    0.5637 v u_energy_acc.gen_pipe[3].u_pipe.s2_square_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.5189    0.0151    0.0209    1.3555 ^ _105023_/Y (AND2x2_ASAP7_75t_L)
                                        1.3556   data arrival time
                                        0.027906 slack (MET)

Hold at FF, functional and shift modes. The worst is an AHB-Lite write data input, whose budget has
no minimum delay outside the block:

::

    Startpoint: hwdata[28] (input port clocked by hclk)
    Endpoint: u_ahb_bridge.bridge_wdata[28]$_SDFF_PP0_
     1    0.6024    0.0049    0.0116    0.1373 v hold13477/Y (BUFx2_ASAP7_75t_R)
                                        0.1374   data arrival time
                              0.0080    0.1231   clock uncertainty
                              0.0056    0.1288   library hold time
                                        0.1288   data required time
                                        0.00862 slack (MET)

The worst hold path between registers is the scan shift path from ``u_scheduler.check_word[125]`` to
``u_scheduler.check_word[123]`` (+11.9 ps at FF, +17.3 ps at TT). At SS it is ``u_peak_sorter.beat[37]``
to ``u_peak_sorter.beat[28]`` (+30.2 ps).

Release bars
------------

Once the record was committed (``0ddd75b``, whose sources equal ``c6d903f``'s), ``make signoff-release``
ran ``signoff run signoff/rake.toml -j 4 --release`` on the same layout in the same clone. It took 56
minutes, compared 33 figures with the record and ended with SIGNOFF PASS. The other 27 checks passed as
in the run above. Its lines other than those:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rake: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Before this run
---------------

A first clean run at commit ``696fc42`` rebuilt the same layout (the same ``6_final.def``, by MD5) but
stopped at the sign-off command with SIGNOFF ERROR, because ``--release`` and ``--record`` cannot be
given together: a release run compares figures with the record, which must come from a run of its own.
``make signoff`` now records, and ``make signoff-release`` applies the release bars afterwards. In the
same run the power view's check had extracted its own parasitics, because the flow's SPEF did not exist
when make started, and gave 14.946 mW at full load where ``make checks`` read 17.338 mW from the flow's
SPEF. The view now names the SPEF. On the release layout, a SPEF written from the check's own extraction
holds the same resistances and capacitances as the flow's, coupling capacitors included, and differs only
in the numbering of some internal nodes. So the 14% lies in how the power analysis uses parasitics
extracted in its own session, perhaps without the coupling capacitance. That was not confirmed. Every
power figure in the records comes from the flow's SPEF, which the timing reports read too.

No step of the run pointed at the kit. The kit's SRAM-threshold GDS, which an earlier flow fault
overwrote on the development machine, is not read by the flow.
