ECO: scheduler faults of release 1.1
=====================================

Release 1.2 is the release 1.1 layout (``7_final.def`` MD5 ``0be7c78ec16a65b696e668b1dbab6bc8``, from the
clean run of commit ``29ae116``) changed by a second functional ECO, ``eco/faults.patch``, applied after
``eco/ahead.patch``. It fixes the faults that the release 1.1 review listed as open (design review, Release
1.2 review). The RTL, scripts and bench of 1.0 stay in the tree, and ``make`` still builds 1.0 and 1.1 from
them. Figures below come from the run named with each table.

Faults
------

Each fault was first reproduced by a deterministic scenario in an existing run of the bench list, seen
failing on the 1.1 design (the tree with ``eco/ahead.patch``), then fixed. Lines are from Verilator at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - fault and run
     - failing lines on 1.1
     - cause
   * - 1, two SF 4 fingers taking turns (``wcdma_fingers``)
     - ``context 50 lane 0 symbol: expected I 12 Q 19 chip 154, observed I 20 Q 1 chip 154``;
       ``SCENARIO two lagging fingers of two SF 4 lanes on one antenna taking turns FAIL (450 errors)``;
       three lanes on both antennas, 626 errors. The 1.0 RTL fails with the same errors.
     - RTL. A context picked again while its own visit runs or writes back takes its next word from the
       write-back register. Another context's visit that has begun its reads ends first and overwrites the
       register, so the picked finger runs on the other finger's code state. The symbols are wrong, not
       rotated by ``-j``. A trace with two lanes: cycle 2939 context 101 starts its reads, 2942 context 100
       ends its visit, 2943 context 100 is fetched from the write-back register, 2992 context 101 ends its
       visit, 2999 context 100 loads ``back_data`` holding context 101's state.
   * - 2, lone finger lost while held after its next visit's reads began (``backpressure``)
     - ``Assertion failed in rake_tb.dut.u_scheduler: visit switch took 1 cycles`` (three lanes, stop of 35
       cycles; two lanes, 22). A sweep of one to three lanes and stops of 0 to 40 cycles hits it in 11 of 123
       settings.
     - RTL. The abort cancelled a read only from read cycle 5, so the next visit, at read cycle 0, went on and
       loaded a code state that the lost visit never wrote back.
   * - 3, ready context unpicked past 4,096 chips (``backpressure``, ``ahead``)
     - ``context 60 lane 2: visit at chip 3731 dumped with 8511 chips written, on overwritten chips``
       (1,086 errors); ``report beat 000012c001000049 from context 75, whose window has completed``;
       ``context 75 should be lost and disabled: lost 0 enable 1``
     - RTL. The walker skipped ready contexts, and the pick tests only ``d > 1016`` on a distance that comes
       round after 4,096 chips.
   * - 4, the hold limit (``backpressure``)
     - none: the new check passes on 1.1 (lost after 1,077 chips of hold, 77 chips behind)
     - Specification. The limit does act, on a hold on the last symbols of an ended visit, which has no visit to
       lose. The 1.1 review's statement was wrong.
   * - 5, ready bit at visit start without the ahead test (``ahead``)
     - ``window 81 should wait for group 40 at write pointer 1200: enable 0 lost 1 busy 0``
     - RTL. The ready bit set at visit start tested only ``d >= L + 9``.
   * - 6, ``ID`` (``registers`` and every run's power-on)
     - ``ID reads 0x5241010c, expected version 2 in bits 15:8``
     - RTL, by design of 1.0 and 1.1.

With the fixes, the 1.2 scheduler stopped on the switch assertion in a further scenario (two fingers taking
turns, the first lost while held in its last despread cycle): ``visit switch took 1 cycles``. The assertion,
not the function, was wrong, and is mended (design review, F4).

Patch
-----

``eco/faults.patch`` changes ``rtl/scheduler.v`` and ``rtl/regs.v``, the model and the bench.

- Fault 1: the pick waits in its fetch state for the running context's write-back whenever another context
  is already reading, and reads the word from the store.
- Fault 2: every read of an aborted context is cancelled, a check of a context aborted in that cycle stays
  out of the slot, and a read abort waits one cycle behind a run abort.
- Fault 3: the walker reads every enabled context that is not in flight and marks it lost at 1,017 to 3,071
  chips. A window behind its report is marked lost once the report engine is free (one new register,
  ``reserve_lost``).
- Fault 5: the ready bit set at visit start has the walker's ahead test.
- Fault 6: ``ID`` reads version 2.
- The switch assertion's flag clears on an abort and on the hold limit.

All twelve runs pass on the patched design in Verilator (341,208 core cycles). Synthesis of the patched copy
with ``tools/synth.tcl`` gives 67,241 cells (15,988 registers, 20,140.6 um2), against 66,779 for 1.1, and an
estimated miss of 52 ps before layout, against 57 ps.

ECO
---

``make eco2-layout`` runs the 1.1 steps with the variables of 1.2 (``ECO2_SETTINGS`` in the Makefile). Three
steps are new.

- Gate names. Synthesis numbers the clock gates that it infers and splits the registers of one enable into
  gates of a few registers each, so the changed RTL renumbered 933 of the 1,757 live gates and split 26
  registers of ``run_desc`` otherwise than the 1.1 layout. ``flow/eco_gate_names.py`` gives each synthesis
  gate the routed name of the gate with the same registers, clocks the 26 registers from the gate of their
  enable that the layout uses, and removes 18 gates that clock nothing. The result is the synthesis netlist
  that the rounds and sign-off read (``1_synth.v``; the raw netlist is kept as ``1_synth_raw.v``).
- Added register. ``reserve_lost`` is new. It is added as a cell of its synthesis master, clocked from the
  leaf net of ``reserve_timer[1]``, and excepted from the frozen clock tree.
- Reuse. Nets of the 1.1 netlist that are proved equal to nets of the patched synthesis are read in place of
  copies (runs record ``eco_reuse``). Reuse cut the copy from 13,606 to 4,960 gates, but the table entries'
  paths through reused 1.1 logic then missed setup by 245 ps at global route: a chain of fourteen 1.1 gates,
  sized for their old loads, fed some twenty new ones. The cones of the context table, the scheduler and the
  context store are therefore copied whole (``ECO_WHOLE_CONES``), and reuse serves the rest.

The rounds found 1,782 changed endpoints by simulation. The proof of round 1 named four more (three ready
bits and a bit of the write pointer), and each named bit brought its whole register vector, 1,913 endpoints in
all. Round 2 was equal to the patched synthesis.

.. list-table:: Size of the ECO at ``7_2_place``, from experiments on the same rounds
   :header-rows: 1

   * - cones
     - gates copied
     - cells removed
     - nets to route
     - setup WNS at global route
   * - reuse everywhere
     - 4,960
     - 5,585
     - 11,840
     - -245.5 ps
   * - whole for the context table only
     - 8,818
     - 6,770
     - 14,734
     - -83.5 ps
   * - whole for the table, scheduler and context store (taken)
     - 10,542
     - 10,285
     - 16,343
     - -61.1 ps
   * - whole everywhere, as 1.1
     - 13,606
     - 12,517
     - 21,939
     - -56.3 ps

The layout of the taken setting, with the patch before the table update below (``make eco2-layout`` in the
development build folder at commit ``9567bc5``;
``7_final.def`` MD5 ``aa0a7d0b07bc7f8c397c98119619d277``). With the new cells placed at the density of the 1.1
ECO, they packed the rows beside the context table to about 80% (10 um bins of 73 to 84 um2 of cells), global
routing left 2,144 edges over capacity and the router stopped with 35,433 violations; a second routing call
left 31,310. ``ECO_PADDING = 2`` and ``ECO_DENSITY = 0.55`` spread them: 785 edges over capacity (1.1: 575),
and detailed routing ended with none. Padding of one site at a density of 0.60 gave -32.0 ps at global route
but left 642 violations.

=========================================  ==============  ==============
Figure (flow's own reports)                1.1 ECO         1.2 ECO
=========================================  ==============  ==============
endpoints changed                          278             1,913
gates copied, registers added              4,548, 0        10,542, 1
cells added, with repair buffers           4,928           12,201
cells removed                              2,573           10,285
nets to route at placement                 6,457           16,910
setup WNS at SS, global route              -23.2 ps        -88.5 ps
setup WNS at SS, routed                    -9.8 ps         -72.4 ps
setup WNS at SS, after the repair          +3.7 ps         -68.8 ps (786 endpoints, TNS -26.4 ns)
hold WNS at FF, final                      +8.8 ps         +8.8 ps
=========================================  ==============  ==============

The repair, which may size and buffer only the patch's cells, resized 42 cells and gained 3.6 ps. The failing
endpoints are the context table's: the lost and enable registers of the 256 entries, their state clock
gates and the table's clock gate, fed by the loss report's new priority and context select. The worst path
runs 28 new cells deep from ``u_scheduler.reserve_state[1]`` to the enable of
``u_regs.gen_entry[189].u_state_gate`` at global route. The patched synthesis's own estimate for these paths
is -184 ps, about that of 1.1's worst synthesis path (-189 ps), which the full flow closed with sizing and
placement of every cell; an ECO with the 1.1 cells locked cannot. The fix had to come from the RTL.

Table update
------------

Every entry of the context table compared one loss port's context with its own index. The port ranked four
sources (abort, walker, check, end of a report wait) and selected the context after the choice, so the
walker's loss term, late because it holds a 256-to-1 select of the enables, the pick's priority encoder and
five context compares (one gated by ``back_pending``, fanout 63), steered an 8-bit select that then fanned out
to 256 compares. The patch now sends each source's valid and context to the table, which decodes the contexts
(all from registers) in parallel and meets the late valids in the last gates of each entry. The walker's loss
leaves without the enable test, which each entry applies with its own enable, and the walker matches the pick
bit by bit.

Every register keeps its next state. The synthesized netlists before and after were proved equal with the
equivalence checker, registers paired by name and clock gates taken as enables (38,540 points, 18 s); with
clock gates as cells the only difference is the table's clock gate, which now also opens for a walker loss of
a disabled context and clocks no register then. Each netlist was proved equal to its own RTL by the project's
recipe. A direct proof of the old RTL against the new netlist ended without an answer after 826 s and was not
repeated. All twelve runs print the same lines as before the change.

=========================================  ==============  ==============
Patched synthesis (ideal clocks)           before          after
=========================================  ==============  ==============
cells                                      67,241          67,937
area                                       20,140.6 um2    20,194.1 um2
worst table register                       -183.6 ps       +6.9 ps
worst entry clock gate enable              -131.3 ps       +37.4 ps
table endpoints below 0 (of 769)           743             0
worst path of the design                   -183.6 ps       -134.3 ps
=========================================  ==============  ==============

The worst path after the change is ``u_peak_sorter`` from ``rpt_ready``. Written differently, equal logic moved these figures by some 40 ps between trials, and two paths whose logic
did not change got worse in synthesis (``u_peak_sorter`` from ``rpt_ready``, and ``slot_enabled``, behind an
AND gate that drives 55 pins, which layout buffers).

With the table update changed, the ECO was made again from synthesis on, with the same settings (in a clean
clone of commit ``079b1ad`` with the 1.0 and 1.1 databases of the development build folder copied in):

=========================================  ==============  ==============
Figure (flow's own reports)                first layout    second layout
=========================================  ==============  ==============
gates copied, registers added              10,542, 1       11,190, 1
cells placed at ``7_2_place``              12,124          12,379
cells removed                              10,285          10,294
nets to route at placement                 16,910          17,232
setup WNS at SS, global route              -88.5 ps        -41.0 ps
setup WNS at SS, routed                    -72.4 ps        -20.8 ps
cells resized by the repair                42              2,384
buffers added by the repair                0               505
setup WNS after repair, before reroute     -65.1 ps        +1.6 ps
detailed routing after the repair          clean           147 violations
=========================================  ==============  ==============

The table's entries are no longer among the worst endpoints at global route (the worst entry gate at -11 ps);
the walker's and the context store's clock gates and ``last_pick`` lead, as in release 1.1. The repair, which
aims at 20 ps on the flow's own extraction, resized 2,384 of the patch's cells and added 505 buffers and 63
hold buffers, so 6,581 nets were routed again. That routing stopped after 48 rounds with 147 violations
(shorts, end-of-line and spacing) at the same crowded rows as before, around x 28 to 34 um, y 60 to 63 um,
and a second routing call on that database left 135. The extraction of the final stage refuses a layout with
shorts (RCX-0577), so ``make eco2-layout`` stops there, and the second layout has no final timing and no
sign-off. A trial outside the flow, with the repair aimed at 8 ps instead of 20, resized 1,698 cells, added 384
buffers, and its reroute of 4,926 nets still left 197 violations there; the same padding as ``7_2_place``
given to the patch's cells before the repair failed the placement check on the cells already placed.

The cause was the order, not the amount: a repair on the routed database puts its buffers and larger cells
into rows whose neighbours keep their detailed wires, and their new wires then find no tracks. The ECO now
repairs the patch a second time at ``7_2_place``, on its incremental global routes (``ECO_ROUTE_MARGIN`` = 0
ps), before any detailed wire is drawn, so that the one detailed route of ``7_3_route`` wires the repair's
cells with the rest of the patch. The repair on the routed database then aims at 5 ps
(``ECO_REPAIR_MARGIN``) instead of 20, since the flow's extraction reads about 20 ps under sign-off's (The two
timers below). The 1.1 ECO sets neither and runs the same commands as before (its ``7_final.def`` came out
unchanged in the clean run, Sign-off below). The third layout, at commit ``4716e52`` in the development build
folder on the 1.1 database of the clean run of ``29ae116``:

=========================================  ==============
Figure (flow's own reports)                third layout
=========================================  ==============
gates copied, registers added              11,190, 1
cells placed at ``7_2_place``              12,379
setup WNS at SS, global route              -41.0 ps
repair on global routes                    4,403 cells resized (3,335 of them to another threshold
                                           voltage), 232 buffers added, 22 removed, 126 hold buffers
cells after it, nets to route              12,715, 17,568
setup WNS at SS, global route after it     -20.3 ps
detailed routing                           clean, 881 s on 8 threads
setup WNS at SS, routed                    +4.3 ps (hold at FF +8.5 ps)
final repair                               17 hold buffers, 43 nets routed again, clean
setup WNS at SS, final                     +3.9 ps (hold at FF +8.6 ps)
cells added, cells removed                 12,732, 10,294
``7_final.def`` MD5                        ``bf10c3efcb12fe8f12fab3d2fd1ca683``
=========================================  ==============

The worst path at global route after its repair ran from ``back_pending`` through 1.1 cells of the register
read multiplexer to ``core_rdata[23]``; the repair may not size those cells. After routing the worst is
``pick_ctx[1]`` to ``check_table[0]`` at +3.8 ps on the flow's extraction.

The two timers
--------------

The flow's own timer read release 1.1's worst setup path (``walk_candidate[2]`` to the enable of the context
store's clock gate) at +3.7 ps at SS, sign-off at +25.2 ps. Both timers were run on the same 1.1 layout with
each other's parasitics, single-threaded (the two DEF files are byte-identical):

=============================  ==================  =====================
Timer                          flow's extraction   sign-off's extraction
=============================  ==================  =====================
flow's own                     +3.67 ps            +24.08 ps
sign-off's                     +4.81 ps            +25.18 ps
=============================  ==================  =====================

The parasitics account for 20.4 ps of the 21.5, and the timers for 1.1. The flow's extraction gives about 9%
more wire capacitance (142,934 against 130,535 fF in total, 16% at the median net), with resistance within 2%.
The same ratio holds on release 1.0. On this path one net of 16 loads, ``eco_net_30_Y`` (21.7 against 19.2 fF),
costs 11 ps; the rest is the same excess on every net. Clock arrivals differ by 1.2 ps at launch and 0.6 ps at
capture, the reconvergence credit is 27.1 ps in both, and the check is the ICG's Liberty setup arc on ``ENA``
in both (74.0 to 74.3 ps), with or without gated-clock checks. Over all endpoints with the flow's slack under
100 ps, sign-off reads more slack by 10.3 ps at the median on 1.0 and 13.2 ps on 1.1, up to 33 ps; the ECO's
paths, with long wires among locked cells, lie at the top of that spread. On 1.0 the two worst paths are
different endpoints, which is why the difference there looked like 3.3 ps.

Sign-off's figure is the block's margin: it is the extraction for which the rules file is written, its via
resistances are not optimistic (without them the path reads +39.7 ps), and its layout input equals the
flow's. No fault of the sign-off command was found, so no pending row was needed. The ECO's repair aims at
20 ps on the flow's own extraction, and so over-repairs by about that spread.

Sign-off
--------

A sign-off run of ``rake_eco2`` on the first layout (before the table update) was stopped after 20 minutes,
once the second layout was under way, with every item ended by then passing:

::

    PASS  placement    4 of 4 items passed, 149 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  crossings    9 of 9 items passed, 673 s
    PASS  lvs          7 of 7 items passed, 1053 s
    PASS  frozen       7 of 7 items passed, 1137 s

The second layout was not run through the sign-off command, because its routing is not clean.

The third layout went through a whole sign-off run in the development build folder (commit ``4afc43f``, 4
jobs, 104 minutes, with ``--record``) and then through the clean ``make signoff`` of the same commit (below),
with the same result. Every check passed but the mutants:

::

    PASS  frozen       7 of 7 items passed, 885 s
    PASS  slack        36 of 36 items passed, 1881 s
    PASS  bench        16 of 16 items passed, 1966 s
    PASS  coverage     7 of 7 items passed, 2833 s
    PASS  gatesim      24 of 24 items passed, 4982 s
    PASS  drc          3 of 3 items passed, 5570 s
    FAIL  mutants      1 of 2 items passed, 6188 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL rake_eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The goals item read 12,732 cells added (bound 13,000), 10,294 removed (10,294), none moved or resized, and
29,921 nets rerouted (30,000), 1.70 times the touched nets. Sign-off reads setup at SS as +22.7 ps and hold at
FF as +8.7 ps, IR drop as 0.650% (VDD) and 0.468% (VSS), and lines and branches covered as 99.703% and
98.772%. The control draw caught 18 of 20 (bar 14).

The five survivors of the draw over all modules, each applied by hand to a copy of the RTL and run on the
bench where a scenario was tried:

=====================================================  ===============================================
Survivor                                               Finding
=====================================================  ===============================================
``read_distance > 1016`` stuck at 0 in ``read_lost``   shows only as a loss after the hold instead of
                                                       in it; a scenario that caught it was taken out
                                                       again (below)
``chosen_group[1]`` stuck at 1 in ``walk_picked``      moves a loss or a ready bit by a few cycles; 80
                                                       settings of a scenario in ``mixed`` behaved alike
                                                       with and without it, and the bench does not time
                                                       register reads to the cycle
``read_desc[162]`` stuck at 0 after the slot start     unreachable: bit 2 of a visit's cycle count, and
                                                       every visit length is a multiple of 64 chips
``partials_ready`` not cleared by reset                no case found: the flag is cleared by the early
                                                       read that precedes every dump that adds partials
lane array's clock gate held open                      changes the gating, and found only to move an
                                                       energy take by a cycle; the bench cannot see a
                                                       clock gate, and not every gated register was read
=====================================================  ===============================================

A scenario at the end of ``backpressure`` caught the first survivor in the bench's own runs: two fingers of
one SF 4 lane take turns, the first 300 chips behind and the second 900, and the symbol stream stops 6
cycles after the first finger's first symbol, so that the array holds in the first finger's last despread
cycle with the second finger's reads begun. 400 chips then pass the second finger's position by 1,017, and
the host must read it lost and disabled while the array is held. With the read abort's distance test stuck,
the run failed (``context 37 should read lost and disabled in the hold: enable 1 lost 0``), because the loss
then shows only when the lanes load, after the hold. Only stops of 4 to 9 cycles reached that phase. A
sign-off run of the bench and mutant checks on it (commit ``b422fe3``, development build folder) then failed
the bench item on the 1.2 RTL itself:

::

    FAIL  bench        15 of 16 items passed, 243 s
            fail run/test=backpressure,hclk_ns=1.3: BENCH FAIL, after: SCENARIO backpressure on both output streams PASS (0 errors, cycle 7884)
    ERROR 49106.920 ns cycle 48239: context 37 not lost after 2000 cycles

With the sign-off's clock periods the run reaches the scenario 92 cycles earlier, and the fixed stop then
falls in another phase of the two fingers' turns. Outside the read side the specification does not require
the loss before the hold ends (Readiness and loss), so the check was wrong there, and the scenario was taken
out (commit ``3bba92c``). The phase that the run reached was not traced.

The stop was counted from the first finger's first visit, whose start depends on the walker's position and
the pick, so the run's history moved the phase. In the scenario as committed again (``095986a``) the stop is
counted from the first symbol of the first finger's third visit, once the two fingers run back to back.
Stops of 4 to 9 cycles reach the read side there, alike with the sign-off's plusargs and the bench's own,
and the stop stays at 6. The bench was run on the 1.2 RTL and on the mutation by hand in six histories:

=================================================  ================  ============  ============
Plusargs (``+period_ns=1.01725`` last)             scenario starts   1.2 RTL       mutation
=================================================  ================  ============  ============
``+verilator+seed+1 +hclk_ns=1.3`` (sign-off's)    cycle 44,473      BENCH PASS    BENCH FAIL
``+seed=1 +hclk_ns=1.3`` (the bench's own)         cycle 44,565      BENCH PASS    BENCH FAIL
``+verilator+seed+9 +hclk_ns=1.3``                 cycle 44,473      BENCH PASS    BENCH FAIL
``+seed=2 +hclk_ns=1.3``                           cycle 44,565      BENCH PASS    BENCH FAIL
``+seed=1 +hclk_ns=4``                             cycle 73,870      passes        fails
scenario first after power-on (scratch copy)       cycle 2,466       BENCH PASS    BENCH FAIL
=================================================  ================  ============  ============

At ``+hclk_ns=4`` the run fails on the 1.2 RTL earlier, in the scenario of two fingers taking turns with the
first lost while held (``context 32 not lost after 20000 cycles``): its stop of 39 cycles is counted from the
first visit too, as are those of the lone finger held at the switch and the two fingers at one chip. The
sign-off runs only ``+hclk_ns=1.3``, where they pass, so they stand as listed weaknesses. A sign-off run of
the bench, coverage, gate-level and mutant checks on ``095986a`` (development build folder, the 1.2 layout
of ``4afc43f``, whose RTL the commit leaves as it was) passed:

::

    PASS  bench        16 of 16 items passed, 579 s
    PASS  coverage     7 of 7 items passed, 579 s
    PASS  gatesim      24 of 24 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1826 s
            all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    SIGNOFF PARTIAL rake_eco2 (not signed off): 4 passed

The draw was the same, and the four other survivors of the first list remain.

Clean run of ``6d5648c``. ``make signoff``, run as one command in a fresh clone of commit ``6d5648c`` beside
the locked limits, with an empty build folder, rebuilt the three layouts with the same DEF files as before
(1.0 ``6_final.def`` MD5 ``4a0267ee4f640b6b83dbc9d3d0d0a43d``, 1.1 ``7_final.def`` MD5
``0be7c78ec16a65b696e668b1dbab6bc8``, 1.2 ``7_final.def`` MD5 ``bf10c3efcb12fe8f12fab3d2fd1ca683``) and
ended with SIGNOFF PASS at all three and every own check passing, in 233 minutes on 15 cores (12:08 to 16:01
UTC, with the release bars below running beside it from 14:07). Its ``runs/signoff.csv`` came out equal to
the committed one. The lines of ``rake_eco2``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 1562 s
    PASS  equiv        6 of 6 items passed, 2612 s
    PASS  coverage     7 of 7 items passed, 3413 s
    PASS  bench        16 of 16 items passed, 4211 s
    PASS  slack        36 of 36 items passed, 4227 s
    PASS  gatesim      24 of 24 items passed, 6623 s
    PASS  drc          3 of 3 items passed, 7236 s
    PASS  mutants      2 of 2 items passed, 7792 s
            all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS rake_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of the two earlier layouts:

::

    SIGNOFF PASS rake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rake_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of ``rake_eco2`` are those of the clean run of ``4afc43f``: setup +22.7 ps at SS, hold +8.7 ps at
FF, IR drop 0.650% (VDD) and 0.468% (VSS), lines and branches 99.703% and 98.772%, goals 12,732 cells added,
10,294 removed, none moved or resized, 29,921 nets rerouted. The survivors of the draw over all modules are
the four of the table above other than the ``read_lost`` distance test: ``partials_ready``'s reset, the lane
array's clock gate held open, ``read_desc[162]`` and ``chosen_group[1]`` in ``walk_picked``. The own checks gave for 1.2 84,313 logic cells with 10.40% SLVT, 98.44% of
15,988 flops behind clock gates, scan shift on all 16 chains, four-state reset, and standard-cell power at
SS of 18.487 mW at full load, 13.1% idle and 35.1% at quarter duty.

Release bars
------------

``signoff run --release`` on the 1.0 and 1.1 layouts of the clean run of ``29ae116`` (the same ``6_final.def``
and ``7_final.def`` as the 1.2 work starts from), side by side in a clone of ``5ea788b`` beside the locked
limits, 4 jobs each:

::

    SIGNOFF PASS rake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 6285 s
    PASS  mutants      2 of 2 items passed, 6644 s
    PASS  record       33 of 33 items passed, 0 s

    SIGNOFF PASS rake_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 6497 s
    PASS  mutants      2 of 2 items passed, 6980 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s

On the layouts of the clean run of ``6d5648c``, ``signoff run --release`` (4 jobs each) ran in a second clone
of ``6d5648c`` beside the locked limits, into which each layout's build folder was copied once its record run
had ended: 1.0 and 1.2 from 14:07 UTC, 1.1 from 14:54, side by side with each other and with the clean run's
later checks. Each compared its figures with the committed record:

::

    SIGNOFF PASS rake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 6228 s
    PASS  mutants      2 of 2 items passed, 6667 s
    PASS  record       33 of 33 items passed, 0 s

    SIGNOFF PASS rake_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5880 s
    PASS  mutants      2 of 2 items passed, 6373 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s

    SIGNOFF PASS rake_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 6796 s
    PASS  mutants      2 of 2 items passed, 7304 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s

The release bars of 1.2 caught 26 of 30 and 18 of 20 mutants, as the clean run did, those of 1.1 26 of 30
and 18 of 20, and those of 1.0 27 of 30 and 18 of 20. The last of them ended at 16:41 UTC.

What failed on the way
----------------------

- The first round stopped because 19 clock gates of the patched synthesis and its new register had no
  counterpart in the 1.1 netlist, and 5 routed gates none in the synthesis: synthesis had renumbered them.
  The gate naming step was added.
- The 1.1 layout holds 8 clock gates whose gated clock reaches nothing (synthesis left them in 1.0), and the
  patched synthesis 18. Routed ones are now left as they are; synthesis ones are removed. A synthesis gate
  that kept its own number while another took that number gave two instances one name, and the proof stopped
  without an answer on unpaired registers. The naming step now stops on a name given twice.
- Without whole vectors, the proof named three or four of the 256 ready bits a round, which would not have
  converged in ten rounds.
- Reuse everywhere missed setup by 245 ps at global route (above).
- Verilator builds of the bench failed in some build folders with "Can't write file"; builds under ``/tmp``
  served.
- A first clean run of ``6d5648c`` was stopped. The release bars were started beside it on each layout as
  soon as that layout's record run began, so that five sign-off runs shared the machine's 47 GB. Each run
  holds 8 to 12 GB for its whole length, and the kernel's out-of-memory killer ended the record and release
  runs of 1.0 during their DRC. The second clean run started the release bars only once a record run had
  ended, at most four runs at once, with 32 GB of swap added to the machine.

Not run or not checked
----------------------

- The clean ``make signoff`` of ``4afc43f``, before the robust scenario (a fresh clone beside the locked limits, empty build folder,
  207 minutes) rebuilt the 1.0 and 1.1 layouts with the ``6_final.def`` and ``7_final.def`` of their
  sign-off runs, and the 1.2 layout with the ``7_final.def`` of its development build. It gave SIGNOFF PASS at
  ``rake`` and ``rake_eco`` and SIGNOFF FAIL at ``rake_eco2`` on the mutant check alone (25 of 30), with the
  figures above, and every own check passed on all three: for 1.2, 84,313 logic cells with 10.40% SLVT
  (1.1: 5.37%), 98.44% of 15,988 flops behind clock gates, scan shift and four-state reset, and power at SS
  on the flow's SPEF, standard cells, of 18.487 mW at full load (1.1: 17.421), 13.1% idle (11.7%) and 35.1%
  at quarter duty (34.6%). Idle rises because the walker now reads ready contexts too (design review, F11).
  The figures of ``rake_eco2`` are in ``runs/signoff.csv``.
- The views of release 1.2 were made and read back in the development build folder (``eco2-readback``): LEF
  and GDS agree, and the Liberty models lie within 0.8 ps of the flat block at every port and corner.
- The release bars ran in a second clone into which the clean run's layouts were copied, with the same
  commands as ``make signoff-release`` but started one by one as the record runs ended, not by that target.
- ``ahead`` took 36 s of wall time with the sign-off's plusargs on a loaded machine, near the 40 s that the
  sign-off allows a run.
- The bench ran in Verilator only; the simulator ran ``wcdma_fingers`` with the fault 1 fix alone.
- Two abort cases of the fixes are reached by no run (design review, F2).
- Continuous integration (``.ci/run``, a clean clone with an empty HOME) passed on commit ``4afc43f``: 7
  passed, 0 failed, in 18 minutes 28 seconds beside other runs, and on ``095986a``, with the new bench, in 15
  minutes 32 seconds (earlier on ``ff1e978`` in 15 minutes 24 seconds). It runs the lock, design and bench items of the 1.2 patched design, and no longer
  runs those of release 1.1, which the sign-off runs cover.
