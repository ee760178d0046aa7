Reads past the end of a vector
==============================

Synthesis of the RTL up to commit ``48cb53a`` warned of five reads whose index could pass the end of the
vector that they read. RTL simulation gives an unknown value there, and synthesis may build any value, so RTL
simulation, gate-level simulation and a later synthesis could each disagree. The equivalence check passed only
because it let every unknown value of the RTL take any value in the netlist (``equivalence.rst``). RTL commit
``c4f73ad`` keeps each of these indexes inside its vector, and the check now proves the placed netlist without
that allowance.

Cause
-----

=====================  ==========================  ===========================  ==============================
Place at ``48cb53a``   Vector                      Index                        Highest bit the index can name
=====================  ==========================  ===========================  ==============================
``scheduler.v:362``    ``survivors_wide[127:0]``   ``c0_base +: 64``            190
``scheduler.v:459``    ``drop_map[1023:0]``        ``LANES * group +: LANES``   ``LANES * 128 - 1``
``code_gen.v:65``      Gold words ``x``, ``y``     ``j + 15``, ``j`` 5 bits     46
                       ``[21:0]``
``code_gen.v:265``     ``masked[8:0]``             ``log2sf - 1 - b``           14
=====================  ==========================  ===========================  ==============================

No legal setting reaches the unknown values, but nothing in the RTL showed it.

- The two scheduler reads take a 7-bit base group from the context word and add the window's group. With the
  specification's limit (``LANES * (base + G)`` at most 1,024) the first read passes bit 127 only for groups
  beyond ``G``, which ``window_groups`` masks, and the second stays inside the map. The host writes the base as
  data and nothing checks it, so a larger base reaches past both ends.
- ``gold_chip`` is only called with chips 0 to 3, but its index port was 5 bits wide.
- The OVSF key passes the end of ``masked`` only for log2 SF 10 to 15, which the ``LANE`` register refuses.

Fix
---

- ``survivors_wide`` is 192 bits, zero above the map's groups, and is read at ``{1'b0, c0_base}``. A group past
  the map has no survivors.
- The lane enables come from ``kept_wide``, ``LANES * 128`` bits, which holds the inverted marks of the
  ``1024 / LANES`` groups of the map and zeros above them. A group past the map has every lane off. The map
  holds 85 groups at 12 lanes, 64 at 16 and 56 at 18, so bits 1,020 to 1,023 at 12 lanes and 1,008 to 1,023 at
  18 lanes lie in no group and are not read.
- ``gold_chip`` takes a 2-bit chip and widens it to 5 bits with zeros, so the highest bit read is 18. The
  frame restart passes ``position[1:0]``, which equals ``position - 4`` in that branch because the position
  is at most 6.
- ``channel_key`` reverses all nine bits of the masked code number and shifts the result right by
  ``9 - log2sf``. The old and new function gave the same key for every code number, log2 SF 0 to 9 and both
  code kinds (10,240 cases, in a comparison run of both functions in Icarus Verilog). For log2 SF 10 to 15 the
  new key is zero, where the old one held unknown bits.

The specification states the marks that a group past the map reads (Search windows), and lists the change
after the freeze.

Synthesis and lint
------------------

``make synth`` at 12 lanes and with ``LANES=16`` and ``LANES=18``, each in a build folder of its own:

======  ==============  ==============  ==================  ==================
Lanes   Warned reads,   Warned reads,   Cells (registers),  Cells (registers),
        ``48cb53a``     ``c4f73ad``     ``48cb53a``         ``c4f73ad``
======  ==============  ==============  ==================  ==================
12      5               0               67,079 (15,987)     66,903 (15,987)
16      5               0               73,290 (17,754)     72,916 (17,754)
18      5               0               79,157 (18,699)     78,868 (18,699)
======  ==============  ==============  ==================  ==================

The other 17 synthesis warnings are the same before and after. The warning lines stand in ``tools/README.rst``
(Reads past an end). Verilator's ``--lint-only -Wall`` of the whole design gives the same warnings as before at
all three lane counts, and one more at 12 and 18 lanes: the drop map bits that lie in no group are unused.

Testbench, coverage and mutants
-------------------------------

``signoff run signoff/rake.toml -j 4 --only lock,design,bench,coverage,mutants`` on ``c4f73ad``:

::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        15 of 15 items passed, 124 s
    PASS  coverage     7 of 7 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 624 s
    SIGNOFF PARTIAL rake (not signed off): 4 passed; not applicable: lock; ...

- All eleven runs end with BENCH PASS, at 45.05 correlations a cycle and a five-cycle visit gap, as before.
- Coverage is 99.625% of lines (1,327 of 1,332) and 98.564% of branches (549 of 557).
- Mutants: 27 of 30 caught over all modules (bar 26) and 18 of 20 in control logic (bar 14), with three more
  of each draw proved equivalent. The five survivors are those of ``testbench_signoff.rst`` (1, 10, 23, 90 and
  104), so the draw did not move.
- The lock item found no locked copy of the limits beside this checkout, so it compared nothing.
  ``signoff/rake.limits.toml`` is unchanged.

The unit testbenches and the four-state check of unknown control outputs after reset:

==============================  ===========  ==========================================================
Testbench                       Lanes        Result
==============================  ===========  ==========================================================
``code_gen_tb``                 4            BENCH PASS
``symbol_out_tb``                            BENCH PASS, 1,097 symbols
``energy_tb``                   12, 16, 18   BENCH PASS at each
``host_tb``                     12, 16, 18   BENCH PASS at each
``make check-xprop``            12           XPROP PASS, 2,192 core cycles, 15 of 15 accesses answered
==============================  ===========  ==========================================================

``tests/unit/run_unit.sh`` had exited 1 on both of its testbenches although each printed BENCH PASS, because it
read the last line of the log, which is Verilator's closing report. It now skips those lines, as the energy
and register scripts do.

Equivalence
-----------

``make equivalence`` builds synthesis, floorplan and placement at 12 lanes (about a minute in all) and proves
the placed, scan-inserted netlist against the RTL, with 4 threads and a budget of 300 s. The job and its
output lines stand in ``tools/README.rst``.

============  ==========================  ====================================================  ======
RTL           Unknown values of the RTL   Outcome                                               Time s
============  ==========================  ====================================================  ======
``c4f73ad``   may take any value          equivalent, exit 0                                    33
``c4f73ad``   must be matched             equivalent, exit 0                                    31
``48cb53a``   must be matched             no answer, exit 2, budget spent with 8,808            294
                                          registers unpaired
``c4f73ad``   must be matched,            not equivalent, exit 1, at ``hrdata[3]``              208
              ``hrdata[3]`` inverted
============  ==========================  ====================================================  ======

The job now requires the netlist to match every unknown value of the RTL. The recipe still stops on findings
of undriven nets, z and case pragmas.

Not run
-------

- Gate-level simulation, the layout after placement and the remaining sign-off checks were not run on
  ``c4f73ad``. The final database and the figures of the README are those of ``bbb8141``.
- The top-level testbench runs at the default 12 lanes only. Equivalence was run at 12 lanes only.
- No test writes a base group past the limit, and the reference model does not model it, so the marks that
  such a group reads are checked only against the RTL text.
