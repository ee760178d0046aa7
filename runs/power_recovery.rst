Power recovery of release 2.0
=============================

Release 2.0 takes the RTL of release 1.2, with both ECO patches folded in, and implements it anew. Its goal is
standard-cell power at least 10% under release 1.2 at each load, with no timing margin given away. Power is
measured by the power check at SS (0.63 V, 100 C) in the testbench's ``workload``, ``idle`` and ``quarter``
windows, on the flow's extraction with the kit's rules, as 1.2's figures were. Each figure names its run.

Where 1.2's power went
----------------------

We took the 1.2 layout (clean run of ``6d5648c``) apart by role, with the power check's own SAIF and SPEF.
The per-group totals matched the check's files exactly. Figures in mW at SS.

==========================  ======  =========  ======  ============
Role                        Cells   Full load  Idle    Quarter duty
==========================  ======  =========  ======  ============
clock-tree buffers          3,032   6.222      0.792   2.263
clock gates                 1,783   0.773      0.018   0.247
flops                       15,988  5.590      0.419   1.659
hold buffers                3,962   0.135      0.010   0.052
other repair buffers        7,510   1.084      0.276   0.506
logic                       52,068  4.681      0.903   1.768
all standard cells                  18.487     2.418   6.494
==========================  ======  =========  ======  ============

* Every one of the 1,783 clock gates (all ``ICGx1``) drove exactly one buffer. The 564 ``BUFx12f`` behind the
  lanes' inferred gates drove a median of six flops each and took 2.05 mW at full load.
* Flop power is clock-pin power. A free-running flop takes 0.96 uW whether its data moves or not, and the
  lane flops see the clock in about 93% of full-load cycles.
* Leakage was 1.004 mW at full load and 1.183 mW at idle, 49% of idle. SLVT cells were 10.4% of the cells and
  61% of the leakage. The ECOs' repairs had added most of them.
* The flow's extraction read 9% more wire capacitance than sign-off's from the same layout (0.915 in total,
  0.870 at the median net), so every repair aimed at 18.7 ps more setup slack than sign-off needed on the
  worst path.
* Hold cells: 2,153 across clock gates, 681 at SRAM inputs, 679 on scan shift paths across gates and 416 at
  input ports. Across gates the launch and capture clocks arrive about 2 ps apart, and the cost is the 5%
  derate on the clock path that the two flops do not share.

Changes and the runs that judged them
-------------------------------------

Each change went into a complete run from synthesis to the final database, judged first at placement or
global route. The power figures are from the power check on each final database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS, hold at FF (flow)
     - full load, idle, quarter (mW)
   * - ``rel20_base`` (sources of ``fe08356`` with the tree of release 1.2)
     - the 1.2 RTL synthesized anew, every flow setting as in 1.2
     - +17.7 ps, +12.7 ps
     - 17.682, 1.881, 5.878
   * - ``rel20_tree`` (``d26c256``, no threshold recovery)
     - spare cells; gates of more than four sinks sized to ``ICGx3`` or ``ICGx5``; tree of ``BUFx4``,
       ``BUFx6f`` and ``BUFx8`` under a ``BUFx12f`` root, clusters of 32 within 60 um, slew aim 0.9
     - +29.6 ps, +8.3 ps
     - 15.160, 1.752, 5.148
   * - ``rel20_recovery`` (``c2e2a11``)
     - threshold recovery after routing, keeping 12 ps of setup on the kit's extraction
     - +11.2 ps, +8.3 ps
     - 14.974, 1.614, 5.008
   * - ``rel20_correlated`` (``5f522bb``)
     - routed wires extracted with the rules scaled by layer, recovery keeping 18 ps on that extraction
     - +18.5 ps, +9.0 ps (scaled rules)
     - 14.969, 1.607, 5.002

The bench runs of ``rel20_base``'s power check stopped at the ``ID`` check of the new version, which the
check did not yet pass to the bench. The activity of the rest of each run is the same, so its figures stand as
an estimate. The check failed that layout on the full-load and quarter-duty goals, which is how it was seen
failing on a bad input.

Share of the saving at full load, idle and quarter duty, in mW:

==========================================  =========  ======  ============
Change                                      Full load  Idle    Quarter duty
==========================================  =========  ======  ============
fresh synthesis and flow, no ECO cones       -0.805     -0.537  -0.616
clock gate sizes and the new tree (spares)   -2.522     -0.129  -0.730
threshold recovery                           -0.186     -0.138  -0.140
extraction correlated, recovery at 18 ps     -0.005     -0.007  -0.006
total                                        -3.518     -0.811  -1.492
==========================================  =========  ======  ============

The fresh synthesis needs no copied cones and no repairs around them, and its repairs put far fewer cells
into SLVT (3.61% of the cells of its final database against 10.40% in 1.2), which is most of its idle
saving. The new tree took the
clock group from 6.985 to 4.280 mW at full load. The extraction change saves almost nothing by itself; it
moves the repair's aim to what sign-off reads.

Release 2.0 against 1.2 by role (``rel20_correlated``, mW):

==========================  =============  =============  =============  =============
Role                        Cells          Full load      Idle           Quarter duty
==========================  =============  =============  =============  =============
clock-tree buffers          1,474          3.147          0.598          1.356
clock gates                 1,796          1.132          0.023          0.334
flops                       15,988         5.577          0.418          1.659
hold buffers                3,731          0.129          0.010          0.045
other repair buffers        6,138          0.882          0.123          0.335
logic                       49,405         4.099          0.432          1.271
spare cells                 1,702          0.002          0.003          0.003
all standard cells                         14.969         1.607          5.002
==========================  =============  =============  =============  =============

Leakage fell from 1.004 to 0.410 mW at full load and from 1.183 to 0.481 mW at idle, where it is now 30% of
standard-cell power. SLVT cells are 2.2% of the cells and 28% of the leakage.

Clock tree
----------

Figures at SS from the final database with the kit's extraction, without derates, ``rel20_correlated``. The
insertion delays here are timed with the functional constraints, whose driving cell on the ``clk`` pin adds
its own delay. The views time from an ideal edge at the pin: 424.1 ps in 1.2 and 384.3 ps in 2.0 with the
kit's rules, 381.5 ps with the scaled rules of the hand-off views (integration notes, Clocks).

==========================================  ================================  ==================================
Figure                                      Release 1.2                       Release 2.0
==========================================  ================================  ==================================
``clk`` tree buffers                        3,007: 1,959 ``BUFx12f``, 262     1,448: 285 ``BUFx12f``, 107
                                            ``BUFx8``, 786 ``BUFx4``          ``BUFx8``, 635 ``BUFx6f``, 421
                                                                              ``BUFx4``
clock gates                                 1,783 ``ICGx1``                   308 ``ICGx1``, 1,418 ``ICGx3``,
                                                                              70 ``ICGx5``
buffer levels, port to register             10 to 15                          6 to 11
gate levels, port to register               0 to 3                            0 to 3
clock wire capacitance (kit rules)          8.30 pF                           7.44 pF
clock pin capacitance                       13.82 pF                          10.90 pF
mean insertion delay                        441.4 ps                          415.5 ps
skew across the flops                       32.0 ps                           37.1 ps
clock group power, full load / idle         6.995 / 0.810 mW                  4.280 / 0.621 mW
==========================================  ================================  ==================================

By sink group, mean arrival 1.2 then 2.0: register block 441.3 and 418.2 ps, energy path 441.9 and 412.6,
lanes 445.1 and 417.2, scheduler 438.1 and 415.6, sample window 444.3 and 415.5, the 240 free registers 442.3
and 420.0, SRAM clock pins 438.9 and 413.6 ps. The context store's SRAM stays fed early on purpose.

What sets the insertion that remains is the nesting of gates. The latest register,
``gen_lane[7].u_lane.dump_tag[16]`` at 430.5 ps, is behind the unit gate, its lane's dump gate and an inferred
gate, and each of the three starts a subtree of two or three buffer levels. Of its 430.5 ps the three gates
take 113 ps, the seven buffers 249 ps and the wires 69 ps, 44 ps of it between the west pin and the first
branch. A shorter tree would need fewer gate levels in the RTL, which would give up the gating that the
power figures rest on.

18 inferred ``ICGx1`` gates and one trunk ``BUFx4`` (``clkbuf_leaf_17_clk``) drive nothing in 2.0 (8 gates
in 1.2). They come from synthesis and the tree builder and were not removed.

Hold cells
----------

The flow's classes (``reports/hold_cells.txt``), cells:

==========================  ===========  ===========
Class                       Release 1.2  Release 2.0
==========================  ===========  ===========
logic across gates          2,153        2,232
SRAM inputs                 681          363
scan shift across gates     679          755
input ports                 416          350
scan shift in one gate      30           31
other                       3            0
total                       3,962        3,731
==========================  ===========  ===========

The SRAM inputs lost most of their hold cells because the context store's gate now stands two tree levels up
as planned (178 cells in 1.2, 2 in 2.0). The classes across gates did not fall with the new tree. Their
nominal skew is still about 2 ps, and the cost is the derate on the unshared clock path, as in 1.2. Hold cells
keep a median of 34.8 ps of hold slack at FF (36.2 in 1.2), so a trim after routing would save area, but
little power (hold cells take 0.13 mW), and it was not tried.

Extraction spread
-----------------

The sign-off run of ``rel20_correlated``'s database wrote its own SPEF, which we compared net by net with the
flow's two extractions of the same layout:

==============================  ====================  ====================
Sign-off wire capacitance over  Total (median net)    Clock nets
==============================  ====================  ====================
kit rules, release 1.2          0.915 (0.870)         0.911 (0.839)
kit rules, release 2.0          0.913 (0.863)         0.907 (0.851)
scaled rules, release 2.0       0.998 (0.983)         0.980 (0.960)
==============================  ====================  ====================

The factors were fitted on the 1.2 layout (M1 and M2 0.82, M3 and M4 0.915, M5 0.90, M6 0.975, M7 1.025) and
held on the 1.0 and 2.0 layouts. On 1.2 they took the flow's worst setup slack from 18.7 ps short of
sign-off's to 1.6 ps over it. None of the extractor's own options closed the gap, since both runs give the
same options and rules and differ in the engine. Sign-off still books 52% of the wire capacitance as
coupling where the flow books 28%, which the timer grounds in both.

Tried and dropped
-----------------

* Tree settings were tried on the 2.0 placement before the full run, each judged by the tree's buffers,
  levels, skew and clock power at default activity. The 1.2 settings gave 2,898 buffers and 12.9 mW.
  Larger clusters alone gave 2,742 buffers. ``BUFx8`` to ``BUFx16f`` gave 2,918 and 13.6 mW. A slew aim of
  0.9 alone gave 2,650. Sized gates alone gave 1,774 and 11.8 mW, and sized gates with the smaller buffers,
  larger clusters and the slew aim gave 1,351 and 9.1 mW, which was taken. A tighter skew bound changed
  nothing, and a ``BUFx16f`` root without inverters gave 1,704.
* The router's own power recovery (``repair_timing -recover_power``) on the global-routed 2.0 database made
  no change in 137 s, with or without footprint matching. The threshold recovery is a script of its own.
* Gating the 240 free-running registers would save about 0.35 mW at idle, but needs an RTL change whose
  enables are not known to be idle, and idle met its goal without it.
* Scaling the estimates before routing by 0.90 would bring global-route estimates in line with sign-off in
  total, but not per net, and would loosen the route stage's entry test. It was not taken.
* A uniform scale of 0.915 on every layer matched in total but read up to 7 ps optimistic at the 90th
  percentile endpoint, so the scale is by layer.

Before and after
----------------

Release 2.0 was signed off by a clean ``make signoff`` in a fresh clone of commit ``3be10fa`` (SIGNOFF PASS,
28 passed, every own check passing, Sign-off below). Its final DEF equals that of ``rel20_correlated`` (MD5
``1dcefdaa26d33f2ccde7e1401c4ffcfc``). Sign-off figures of release 1.2 are from its clean run of ``6d5648c``.

==========================================  ==========================  ==========================
Figure                                      Release 1.2                 Release 2.0
==========================================  ==========================  ==========================
setup slack, functional, SS / TT / FF       +22.7 ps / not kept /       +20.6 / +160.2 / +230.6 ps
                                            not kept
hold slack, functional, SS / TT / FF        not kept / not kept /       +26.9 / +15.9 / +9.1 ps
                                            +8.7 ps
flow's own setup at SS                      +3.9 ps (kit's rules)       +18.5 ps (scaled rules)
cells in synthesis (sign-off count)         67,907                      67,675
cell area (sign-off, without fill)          13,472.8 um2                12,974.0 um2
wire length                                 853,970 um                  770,369 um
hold cells                                  3,962                       3,731
SLVT share of cells                         10.40%                      2.16%
standard-cell power, full load              18.487 mW                   14.969 mW
standard-cell power, idle                   2.418 mW (13.1%)            1.607 mW (10.7%)
standard-cell power, quarter duty           6.494 mW (35.1%)            5.002 mW (33.4%)
static IR drop, VDD / VSS                   0.650% / 0.468%             0.536% / 0.433%
``clk`` insertion at SS, views              424.1 ps                    381.5 ps
mutants, all / control                      26 of 30 / 18 of 20         27 of 30 / 18 of 20
==========================================  ==========================  ==========================

No timing margin was given away: setup at SS stays above the +15 ps that the release asks for, and hold at
FF above 0 with the uncertainties in. The power check holds all three goals on the final database and on
the kit's extraction, which 1.2's figures used.

Not checked: power was not measured on sign-off's own SPEF (on 1.2 that read 1.2% less at full load), and
the hold cells' trim was not tried. The run without threshold recovery (``rel20_tree``) and the one with it
differ in more than leakage only by the repair after routing, which added 165 and 228 cells.

Sign-off
--------

The clean ``make signoff`` of ``6dc83f8`` in a fresh clone beside the locked limits, with an empty build
folder, from 18:43 to 20:45 UTC on 15 cores beside other runs. Lines of the sign-off run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 534 s
   PASS  equiv        6 of 6 items passed, 1014 s
   PASS  slack        36 of 36 items passed, 2256 s
   PASS  bench        16 of 16 items passed, 2380 s
   PASS  coverage     7 of 7 items passed, 2597 s
   PASS  clocks       16 of 16 items passed, 3862 s
   PASS  ir           2 of 2 items passed, 4833 s
   PASS  drc          3 of 3 items passed, 5218 s
   PASS  mutants      2 of 2 items passed, 5681 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks item read register clock-pin slew at TT up to 36.2 ps (limit 60) and the port registers of
``clk`` within 11.8 ps of the mean at SS; the ir item 0.536% on VDD and 0.433% on VSS; the mutants item
27 of 30 (3 others proved equivalent) and 18 of 20 of the control set. The own checks then ran:

.. code-block:: text

   power: workload 14.969 mW, goal at most 16.64 mW, met
   power: idle     1.607 mW, goal at most 2.18 mW, met
   power: quarter  5.002 mW, goal at most 5.84 mW, met
   power: PASS
   cells: 80122 logic cells, 1727 SLVT, 2.16%
   cells: PASS
   SCAN PASS
   xprop: FAIL (see build/checks/xprop/xprop.log)
   signoff: FAIL

The four-state reset check reads the RTL with the kit's sequential-cell models, and the version's tie cells
are simple cells, so its simulation did not build (``no module ... named TIEHIx1_ASAP7_75t_R``). Commit
``3be10fa`` adds the kit's simple-cell models to it, after which it passes (``XPROP PASS``, 2,192 core
cycles). The layout, the sign-off run and the other checks do not depend on it.

A second clean ``make signoff``, of ``3be10fa``, ran from 20:50 to 22:45 UTC beside the release bars. It gave
the same final DEF (MD5 ``1dcefdaa26d33f2ccde7e1401c4ffcfc``), SIGNOFF PASS at ``rake`` with 28 passed and the
same figures as the committed record (setup +20.6 ps, hold +9.1 ps, mutants 27 of 30 and 18 of 20, IR drop
0.536%), and ``checks: all passed``, the four-state check with ``XPROP PASS``.

Release bars
------------

``signoff run signoff/rake.toml --release -j 4`` ran in a clone of ``47b12d8``, whose record is that of the
first clean run, on a copy of that run's layout, from 20:50 to 22:27 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5383 s
   PASS  mutants      2 of 2 items passed, 5825 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS rake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of that run were read back by ``make views-readback``: Liberty within 0.7 ps of the flat
block for setup and 0.8 ps for hold at every port and corner, LEF and GDS in agreement.
