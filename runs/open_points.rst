Behaviour left open by the specification
========================================

The testbench notes listed behaviour that neither the specification nor the interface stated, so the reference
model either ignored it or the testbench did not compare it. We read the RTL for each one, chose
the behaviour that a host would expect, wrote it down and added a short directed check. No RTL changed.

Settled behaviour
-----------------

.. list-table::
   :header-rows: 1

   * - point
     - what the RTL does
     - stated in
     - checked by
   * - lane enables of a search profile
     - ``cfg_enable`` of a search visit comes from the drop marks alone, and the lanes take neither tap, spreading
       factor nor code in search mode. A window uses every lane.
     - interface, registers; specification, profiles
     - search run: the profiles of windows 30 to 33 and 39 have two lanes in three disabled and assorted codes,
       spreading factors and taps
   * - partial sums after a completing update
     - ``energy_pipe`` writes ``{Q, I, energy}`` at every update, the stored parts added, also when the update
       completes a period. A dropped hypothesis is no longer written.
     - interface, hypothesis word; specification, energies
     - every read of a hypothesis word through ``HYP0`` and ``HYP1`` now compares bits 63:24 with the model
   * - progress bits after a window completes
     - The write-back keeps the base group and the unused bits 127:126 and zeroes group, dwell, period count and
       part, with or without repeat, so a finished window's word is left re-armed.
     - specification, arming and re-arming
     - the end-of-run check compares the whole word of finished windows, and the search run the word of window 39
       after its first part and after its report
   * - window armed with a part other than zero
     - A visit at part ``p > 0`` of a split period reads the hypothesis words early and adds their partial sums.
       A window stopped by ``ENABLE_CLEAR`` keeps its progress and resumes from it.
     - specification, arming and re-arming
     - search run: window 39 stopped after part 0, its word read back, written again and enabled; saturation run:
       window 11 armed at part 3 over the sums of window 10
   * - context armed ahead of the write pointer
     - The distance is taken modulo 4,096, so the walker finds the context ready and the check then marks it lost.
     - specification, readiness and loss
     - backpressure run: a finger 8 chips and a window 40 chips ahead of the write pointer, with the chips
       stopped, must end lost and disabled, and the finger must send no symbol

We chose to state what the RTL does in every case. Ignoring the lane registers of a search profile keeps a
window's hypotheses whole, and the report would otherwise rank stale energies of disabled lanes. The last
coherent sums are free to keep and give the host the phase of each path. A completed word left re-armed and a
stopped window that resumes are what a host needs to restart a search where it ended.

The lost rule for positions ahead is a limit rather than a fault. A host that arms a context a few chips ahead,
expecting it to wait, finds it lost, and must arm at or behind the write pointer. Letting such a context wait
would need a third range of distances in the scheduler's ready and lost checks, for example 3,072 and above
read as ahead and not ready. We made no such change.

The new window 11 reaches the 20-bit saturation of a split period's sums, which no earlier run did: window 10
leaves 520,192 in the I sum of its two matched hypotheses, and the 130,048 of window 11's own part takes them to
the limit of 524,287, where the energy of each is 2,047 squared.

Checks of the checks
--------------------

Each new comparison was run once against a changed model, to see that it fails:

- model that keeps the partial fields of a completing update unchanged: search and saturation fail, for
  example ``window 10 offset 5 partial sums read I -10922 Q -4318, expected I -8890 Q -3810 (survivor)``;
- model that honours the lane enables of a search profile: search fails on the first report, ``context 30
  report: expected energy 2258 offset 6 rank 0 last 0, observed 2331 5 0 0``;
- model whose finished word keeps the last dwell: search fails on windows 30 and 31, for example ``window 30
  word reads 0000000026659d14190065b73155444c, expected 0000080026659d14190065b73155444c``.

Sign-off
--------

``signoff run signoff/rake.toml -j 4 --only lock,design,bench,coverage,mutants`` on commit ``c09e999``. The lock item,
not applicable in a checkout without the locked copy beside it, is left out of the lines below.

::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 102 s
    PASS  coverage     7 of 7 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 624 s
    SIGNOFF PARTIAL rake (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

Its report gives these items:

::

    lines     99.774 % (at least 90), 1327 of 1330 covered; not rtl/energy_pipe.v:115, rtl/energy_pipe.v:116,
              rtl/scheduler.v:714
    branches  98.748 % (at least 90), 552 of 559 covered
    all       90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control   90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The three survivors of the draw over all modules and the two in control logic are the five of the testbench
record (the early-read reset, the array's unit clock gate held open, the read-side lost check, the walker's
discard and a stray ``s1_valid`` after power-up), none of which a new check can reach. The coverage gained the
I arm of the 20-bit saturation in ``energy_pipe`` (lines 109 and 110). The Q arm (lines 115 and 116) stays
unreached, because the testbench's paths have no quadrature rotation and so no Q sum near the limit.

The bench figures are unchanged: 45.05 correlations a cycle, quarter duty 0.25 and five-cycle switches.

==============  ==============  ==============
run             cycles before   cycles after
==============  ==============  ==============
search          25,902          27,462
saturation      26,208          26,844
backpressure    22,729          22,986
others          140,038         140,038
total           214,877         217,330
==============  ==============  ==============

The cycle counts come from the testbench's own Verilator build. In the sign-off's build the backpressure and
resets runs take a few cycles more or less (22,935 and 15,736), and all eleven take 217,295 cycles.

The lock check compared nothing, because this worktree has no locked copy beside it, and is not a pass.
Gate-level simulation and the sign-off's other checks were not run for this change, which touches no RTL. All
eleven runs also pass in the simulator.
