Parent clock gates in the register block
========================================

The register block keeps the context table (two gates for each of the 256 entries) and the eight
profiles (one gate for each lane register, the search and periods registers and each threshold),
together with a dozen gates on the host side. Up to the frozen RTL every one of these 660 gates
took its clock straight from the clock root. The specification's clock gating has two levels, a
unit gate near the root and the gates of register groups and table entries below it, and the
register block had only the lower one.

Reason
------

The power check on the final database of the frozen RTL (``power_loads.rst``, third run) misses
both of the specification's ratios:

::

    power: idle        5.204 mW total,   1.171 mW macros,    4.033 mW standard cells, activity on 100.0% of pins
    power: quarter    13.322 mW total,   5.242 mW macros,    8.080 mW standard cells, activity on 100.0% of pins
    power: idle     20.4% of full load, limit 15%, MISSED
    power: quarter  40.9% of full load, limit 40%, MISSED

At idle the clock network takes 2.880 mW of the 4.033 mW. A trace of the final netlist finds 660
clock gates in ``u_regs``, one per context table entry and per profile register, on the clock root
with no gate above them. Their clock pins and the tree to them toggle in every cycle, also when no
register is written. The synthesized netlist of the frozen RTL shows the same: 689 clock gates sit
on ``clk``, and 660 of them are in ``u_regs``.

Change
------

Three parent gates now sit on the root, and each of the 660 gates takes its clock from one of
them:

==================  ======  ==========================================================
Parent              Gates   Enable, besides the synchronized reset
==================  ======  ==========================================================
``u_table_gate``    512     host ENABLE_SET, ENABLE_CLEAR or context write in EXEC,
                            the engine's lost, disable or lost-all request
``u_profile_gate``  136     host write of a lane, search, periods or threshold register
                            in EXEC
``u_host_gate``     12      a captured request, or any state of the host sequence
                            other than IDLE
==================  ======  ==========================================================

Each parent's enable holds in every cycle in which one of its children can open, so every child
still opens in exactly the cycles it did before. The terms come from the host sequence's own
registers (state, error, command and decoded kind), except the engine's lost request, which the
scheduler forms in the same cycle and which the entry gates already use. Every parent has the
reset in its enable and ``scan_en`` on its test enable. No flop, enable of a lower gate or data
path changed.

Checks
------

- Sign-off, ``signoff run signoff/rake.toml --only lock,design,bench,coverage``: lock, design,
  bench (15 of 15) and coverage (7 of 7) pass, SIGNOFF PARTIAL as expected for a partial run.
  The bench figures are those of the frozen RTL (45.05 correlations a cycle, quarter duty 0.25).
- Register block unit testbench (``tests/unit/run_host.sh 12 16``): BENCH PASS at 12 and 16 lanes.
- Lint with ``verilator --lint-only -Wall`` of the whole design at 12, 16 and 18 lanes: the same
  14 unused-signal warnings in ``rake.v`` and ``scheduler.v`` as before, none in ``regs.v``.
- Synthesis at 12 lanes, against the synthesized netlist of the frozen RTL. Enable slacks are
  from static timing of each netlist at SS with ideal clocks and no wires.

==============================================  ============  ============
Synthesized netlist                             Frozen RTL    This change
==============================================  ============  ============
Registers                                       15,987        15,987
Cells                                           67,072        67,079
Clock gates                                     1,780         1,783
Clock gates on ``clk``                          689           32
Clock gates on ``clk`` in ``u_regs``            660           3
Worst slack, ideal clocks (ps)                  -255.5        -163.6
Clock miss by the layout estimate (ps)          53            52
Worst enable slack of a ``u_regs`` gate (ps)    244.7         279.4
Enable slack of the three parents (ps)          none          357.8, 451.6,
                                                                411.1
==============================================  ============  ============

The worst paths of both netlists lie in the peak sorter and the scheduler, not in the register
block. The ideal clocks hide the delay of a parent gate, which moves a child's clock later and
leaves its enable more time.

A spoiled copy of ``regs.v`` with the engine's lost request left out of ``u_table_gate``'s enable
fails the top-level testbench's backpressure run:

::

    ERROR 39039.370 ns cycle 38349: context 12 not lost after 20000 cycles
    ERROR 82591.370 ns cycle 81131: context 12 should be lost and disabled: lost 0 enable 1
    SCENARIO visits lost while the array is held FAIL (6 errors, cycle 81485)

The unit testbench passes on that copy, because it raises the engine's lost request only together
with a disable or a host set, which open the parent as well.

Not run
-------

The power check, equivalence and the layout were not run on this RTL, so the gain at idle and
quarter duty is not measured yet. The clock tree will change, because 657 gates leave the root.
