Testbench time, coverage and mutants
====================================

The sign-off command runs the eleven testbench runs of ``design.json`` in Verilator for its bench, coverage,
mutant and gate-level checks, and asks that they take under 40 seconds together. At the start all eleven passed
but took 292,257 core cycles, 38 s of wall time and 32 s of CPU in the sign-off build (``--only
lock,design,bench``, RTL at commit ``3762e85``, 16 lanes). Coverage stood at 97.6% of lines and 95.3% of branches,
and the first mutant run caught 18 of 30 over all modules and 17 of 20 in control logic, under the bar of 26.

Run time
--------

Most of the cycles were waits on AHB-Lite at 4 ns (about 27 core cycles an access) and chips that no check
needed. The runs that arm many contexts now take ``+hclk_ns=1.3`` (about 16 cycles an access). The workload,
idle and quarter runs keep 4 ns because power is taken from them, and the resets run because the interface
states its first-access rule in ``hclk`` cycles. The 200 waiting fingers of the mixed run share the low 96 bits
of their words, so that the staging register, which keeps its contents, needs only its last part written. The
saturation window now runs on the same chips as its fingers, and the quiet wait at the end of a scenario is 600
cycles instead of 1,500.

A second cost came with the test of ``test_mode``. Once ``test_mode`` was a variable, the reset of every
flip-flop depended on ``rst_n`` through the synchronizer's bypass, and ``rst_n``, marked for the class as the
other inputs are, made Verilator evaluate that logic at every falling clock edge (the mixed run took 12.5 s of
CPU instead of 8.8 s). Both pins are now driven by a module process when the class asks for a change.

==============  ==============  ==============
run             cycles before   cycles after
==============  ==============  ==============
workload        24,876          23,559
idle            12,247          6,895
quarter         22,298          15,316
wcdma_fingers   23,614          17,583
cdma_fingers    17,025          11,762
search          29,025          25,902
saturation      32,373          26,208
mixed           61,422          28,868
backpressure    28,184          22,729
resets          22,145          15,720
registers       19,048          20,335
total           292,257         214,877
==============  ==============  ==============

The "before" column is at 16 lanes, the "after" column at 12 lanes, the RTL's default since. The old testbench
takes 284,671 cycles at 12 lanes. The runs after the change hold more checks (below), which took back part of
the cycles that the faster fabric clock saved, and a busy cycle costs more than an idle one, so the seconds fall
less than the cycles. In the sign-off build the eleven runs took 25.5 s of wall time and 25.3 s of CPU
(``--only lock,design,bench`` at commit ``1e53a00``), against 38.4 s and 31.8 s before. The machine was shared
by other jobs throughout, and the same runs took up to twice as long under a heavier load.

Coverage
--------

``signoff run --only coverage`` went to 99.62% of lines (1,313 of 1,318) and 98.56% of branches (548 of 556).
New scenarios reached the bridge's core reset in its settling cycles after ``hresetn``, a request withdrawn while
the core serves it, the reset synchronizer's bypass, the short PN zero insertion at every step position, a visit
lost in the run stage and a picked-again visit behind it, a completing window lost behind a held finger, and a
report pass without survivors. Four branches that no input reaches are excluded in ``signoff/rake.toml``, each
with its reason: the ``15'h4000`` arm of ``pn_step``, the energy forwarding arm, the sorter's unused state codes
and the reservation's wait in ``RES_SENT``. Still not reached:

- ``energy_pipe.v`` lines 109 and 115, the 20-bit saturation of a split period's stored partial sums. It needs a
  window armed with a part other than zero over a word that holds a large sum, which the testbench does not do.
- ``lane.v`` 228, ``symbol_out.v`` 203, ``peak_sorter.v`` 132 and 217: the hold arms of registers whose clock
  gate opens only when they change. They are reached only with ``scan_en`` high, or, for the sorter, with a
  report request while it is busy, which its assertion forbids.
- ``scheduler.v`` 693 and 717: a pick whose candidate is cleared between two stages, and a check that finds its
  context lost in the cycle of an abort. Both are coincidences of timing that no run aims at.

Mutants
-------

Each survivor of the first draw was answered with a test that checks the function behind it:

==================================================================  ===========================================
survivor                                                            caught now by
==================================================================  ===========================================
enable bit of a lane of profile 6 stuck (``regs.v``)                every profile register written with a value
                                                                    and its complement and read back
``reset_sync.v`` bypass stuck for the energy pipe                   saturation run with ``test_mode`` high
drop mark of group 20, bank 0 never set (``drop_map.v``)            screen that keeps about six of all
                                                                    hypotheses, so that one left undropped is
                                                                    reported
round-robin group and member compare (``scheduler.v`` 271, 274)     round-robin order checked in the mixed run
                                                                    (one lagging finger in each group) and in
                                                                    sixteen fingers of one group
write pointer bit in the read-side distance (``scheduler.v``)       finger 1,016 chips behind at an even and
                                                                    an odd write pointer
log2 SF bit in the OVSF reversal of lane 1 (``code_gen.v``)          three profiles of SF 512 lanes whose codes
                                                                    differ from their bits 1, 2 and 4 places away
finger length of a lane of profile 6 (``scheduler.v`` 142)          a finger in each profile with one lane of
                                                                    128 to 512 chips
lost flag of an idle context after a long hold (``regs.v`` 266)     no context that was never armed may read lost
==================================================================  ===========================================

The mutant runs went 18, then 24, then 27 of 30 over all modules (bar 26), and 17, 17, 18 of 20 in control logic
(bar 14). The third run, on commit ``d26576d``:

::

    PASS  mutants      2 of 2 items passed, 1238 s
    note: survivor 1 (all): rtl/energy_acc.v:84: ... reset stuck at 0 ..., in the logic of u_energy_acc.partials_ready
    note: survivor 10 (all): rtl/rake.v:258: 'reset | array_busy' stuck at 1, in the logic of u_gate_array.enable
    note: survivor 23 (all): rtl/scheduler.v:1092: 'read_distance > 12'd1016' stuck at 0, ...
    note: survivor 90 (control): rtl/scheduler.v:1166: 'store_written_ctx == ctx' stuck at 1, ...
    note: survivor 104 (control): rtl/energy_pipe.v:295: ... reset stuck at 0 ..., in the logic of ...s1_valid

These five change no output that a run looks at. ``partials_ready`` is cleared by every early read before the
first dump that waits on it, and a stray ``s1_valid`` after power-up writes a word that the first load of every
window overwrites. The unit clock gate held open only clocks logic that holds its value. A visit lost in the read
stage is aborted one or two cycles later in the run stage, before it can dump. The walker that discards more
results still let every ready context run in time in all eleven runs, so no run shows it.

Fault found
-----------

Making the screen keep only six hypotheses showed a fault of the RTL. When a window had dropped every
hypothesis, the split-period window of the search run that followed over those hypotheses ended with wrong
energies in its first group. Its hypothesis words showed that the first part of its second dwell had not been
stored: the scheduler took the window's marks as settled while its own screen was still being written, and the
stale marks of the earlier window gated its lanes. The search run now has its all-dropping window cover every
hypothesis, so that the split-period windows always run over marks left set. It fails on the RTL before commit
``5540b98``, which fixed the scheduler, with 8 errors (for example ``context 33 report: expected energy 62319
offset 6 rank 0 last 0, observed 98921 6 0 0``), and passes after it.
