Whole sign-off run on the layout of RTL bbb8141
================================================

``signoff run signoff/rake.toml -j 4 --out build/signoff/rake --record`` started at 04:14 UTC on the
database that the flow built from RTL and flow commit ``bbb8141`` (the register block's parent gates and
the SRAM grid's two-row via stacks), with the testbench of that commit. It took 84 minutes and ended with
SIGNOFF PASS, and it wrote ``runs/signoff.csv``. Its lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 115 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  crossings    9 of 9 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  equiv        6 of 6 items passed, 985 s
    PASS  electrical   13 of 13 items passed, 1729 s
    PASS  parasitics   3 of 3 items passed, 1732 s
    PASS  slack        36 of 36 items passed, 1738 s
    PASS  corners      11 of 11 items passed, 1738 s
    PASS  coverage     7 of 7 items passed, 1775 s
    PASS  macros       11 of 11 items passed, 2128 s
    PASS  bench        15 of 15 items passed, 2231 s
    PASS  rtl          7 of 7 items passed, 2389 s
    PASS  routing      6 of 6 items passed, 3013 s
    PASS  power        4 of 4 items passed, 3498 s
    PASS  exceptions   3 of 3 items passed, 3524 s
    PASS  constrained  19 of 19 items passed, 3524 s
    PASS  clocks       16 of 16 items passed, 3525 s
    PASS  sdc          21 of 21 items passed, 3525 s
    PASS  gatesim      22 of 22 items passed, 3793 s
    PASS  ir           2 of 2 items passed, 3819 s
    PASS  drc          3 of 3 items passed, 4657 s
    PASS  mutants      2 of 2 items passed, 5035 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc item passed: every marker that the deck left inside a window belongs to a stock rule. The
static drop at the run's own power (30.9 mW in all) was 0.48% on VDD and 0.52% on VSS. Setup slack was
34.1 ps and hold slack 10.5 ps, at the worst corner of each.

The project's own checks ran on the same database (``power_loads.rst``): 4.08% SLVT, 98.44% of flops behind
a clock gate, idle at 12.3% and quarter duty at 35.0% of full load, every scan chain, and no unknown control
output after reset. The cell count, 67,079 against the planned 50,000, stays open in ``signoff/pending``.

An earlier whole run on the frozen RTL's layout was stopped when the RTL changed under it, because its rtl
item had read the newer RTL. Its other items passed as they do here.

Synthesized netlist
-------------------

One minute after the run started, ``make equivalence`` was run in the same build folder with another thread
count, which the flow's stamps count as an input. It synthesized the same RTL again and rewrote
``1_synth.v`` (04:15), while the final DEF and GDS (03:48 and 03:50) stayed those of the first synthesis.
The run's size, equiv and gatesim items therefore read the second synthesis (67,070 cells against 67,079).
Its equiv item proved the final netlist equal to that netlist, and its rtl item the final netlist equal to
the RTL, so the verdict rests on a pair that was proved, but not on the netlist that the layout was made from.
Runs of the flow and of the checks in one build folder must not overlap, and the thread count is best fixed.
