ECO: contexts armed ahead of the write pointer
==============================================

Release 1.1 is the release 1.0 layout (``6_final.def`` MD5 ``4a0267ee4f640b6b83dbc9d3d0d0a43d``) changed by
one functional ECO. A context whose visit position lies 1 to 1,024 chips ahead of the write pointer now waits
for its chips instead of being marked lost (specification, Readiness and loss). The RTL, scripts and bench of
1.0 stay in the tree, and ``make`` still builds the 1.0 layout from them. All figures below come from the
clean ``make signoff`` in a fresh clone of commit ``29ae116`` (153 minutes on 15 cores), unless a line
says otherwise.

Patch
-----

``eco/ahead.patch`` holds the change of the RTL, the reference model and the bench. ``make eco-source``
applies it to a copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/eco/source``.

- ``rtl/scheduler.v`` (11 lines). The walker leaves a context waiting when the top two bits of its 12-bit
  distance are set, which is 1 to 1,024 chips ahead. The walker also reads a window that waits for its report,
  so that a report held for thousands of chips ends in a loss at the window's next pick.
- ``model/rake_model_pkg.sv``. Positions 1 to 1,024 chips ahead wait, and a window that waits for the report
  engine is lost at the pick that ends the wait once the write pointer is more than 1,016 chips past it.
- ``tb/``. The ``ahead`` run (contexts armed one chip ahead, at the split of 1,024 and 1,025 chips, across the
  wrap of the position, fingers and windows that run as their chips arrive, overwritten positions still lost,
  a stopped symbol stream with contexts waiting), ended by the scenarios of ``report_wait``. ``backpressure``
  expects its finger and window armed ahead to wait and run.

The new tests were run on the 1.0 RTL with the patched model and bench (Verilator, ``+hclk_ns=1.3``):

::

    RUN ahead: 111962 cycles, 357 symbol beats, 0 report beats, 817 AHB accesses, 196 errors
    RUN backpressure: 62820 cycles, 643 symbol beats, 112 report beats, 683 AHB accesses, 14 errors
    RUN report_wait: 22345 cycles, 272 symbol beats, 24 report beats, 164 AHB accesses, 5 errors

The first errors are of the kind ``context 1 should wait for its chips at write pointer 300: enable 0 lost 1``.
The combined ``ahead`` run ends there with 201 errors. The scheduler with only the first of the two RTL
changes fails the ``report_wait`` scenarios with 11 errors (``context 71 not lost after 5000 cycles``). With
the patch all twelve runs pass in Verilator and in the simulator.

ECO
---

``make eco-layout`` runs the steps in order. Each saves its database in ``build/eco/flow``.

1. Synthesis of the patched copy with ``tools/synth.tcl``, as for 1.0: 66,779 cells, against 66,903.
2. Rounds of cones (``flow/eco_cones.py``, ``flow/eco_logic.tcl``). Both netlists are simulated on
   1,048,576 random values at their registers, macros and inputs, half of them biased towards 0 or 1. Every
   register, clock gate and macro input whose next value differs gets the whole fan-in cone of the patched
   synthesis, down to the registers, macros and input port buffers, which the 1.0 netlist holds under the same
   names. Gates that drive nothing afterwards are removed. The proof of each round against the patched
   synthesis names the endpoints that still differ, and its trace seeds the next round's first values.
3. ``7_2_place``. The edits are made again inside an incremental global route. Fill is removed, every 1.0 cell
   is locked, the new cells are spread by the global placer from the centre of the cells they connect to and
   legalized, and their paths are repaired on placement wires with the 1.0 cells and nets held.
4. ``7_3_route``. The router wires the touched nets and keeps the rest.
5. ``7_4_repair``. On the extracted wires the patch's paths are repaired to 20 ps of setup slack, with the 1.0
   cells held and locked, and the changed nets are routed again.
6. ``7_final``. Fill and decap cells are placed in the gaps, and the DEF, netlist and GDS are written.

Round 1 found 277 changed endpoints by simulation: the 256 ready bits, the walker's candidate, pointer and
pipeline registers, and the enables of the walker's and the context store's clock gates. Its proof named the
enable of the ready bits' clock gate (``u_scheduler.u_gate_ready``), which differs only in states that the
random values did not reach. Round 2 added it and was proved equal to the patched synthesis (``EQUIVALENT``,
registers paired by name, ``scan_en`` held at 0), in about 10 s a round.

=========================================  ==========
ECO figure (sign-off frozen item)          value
=========================================  ==========
gates copied from the patched synthesis    4,548
cells added, with the repair's buffers     4,928 (goal at most 5,200)
cells removed                              2,573 (goal at most 2,573)
1.0 cells moved or resized                 0 and 0 (goals 0)
nets rerouted                              10,263 (goal at most 11,000)
nets whose pins changed                    6,457
=========================================  ==========

The router rewired 10,263 nets, against 6,457 nets whose pins changed, because it moves neighbouring wires to
fit the new ones. The incremental global route first left 2,214 tracks of overflow, which its own rerouting
brought to 575 gcell edges within the adjusted capacity, and detailed routing ended with no violation in
1 minute 45 seconds.

The patch is larger than the change of the synthesis: the patched synthesis has 124 cells fewer than 1.0's,
but the ECO copies whole cones, down to the registers, and keeps every old gate that still drives an
unchanged endpoint. The 256 ready bits and the clock gates of the ready and walker registers and the context
store take most of it. The 1.0 layout has no spare cells, so the ECO changes base layers.

Before and after
----------------

Sign-off figures are from each configuration's report of the clean run, flow figures from the final timing
report (``reports/6_final_summary.txt`` and ``reports/7_final_summary.txt``), power from the power view of each
database (SS, extracted wires) and cells from ``reports/hold_cells.txt``.

=========================================  ==============  ==============
Figure                                     1.0             1.1 (ECO)
=========================================  ==============  ==============
setup slack, SS (sign-off)                 +27.9 ps        +25.2 ps
setup slack, TT (sign-off)                 +174.3 ps       +174.2 ps
setup slack, FF (sign-off)                 +238.7 ps       +238.5 ps
hold slack, SS (sign-off)                  +30.2 ps        +30.2 ps
hold slack, TT (sign-off)                  +17.3 ps        +17.3 ps
hold slack, FF (sign-off)                  +8.6 ps         +8.4 ps
setup slack, SS (flow)                     +24.6 ps        +3.7 ps
hold slack, FF (flow)                      +8.9 ps         +8.8 ps
cells, taps included, fill left out        86,220          88,575
cell area                                  13,267.0 um2    13,469.8 um2
hold cells                                 3,901           3,899
standard-cell power, full load             17.338 mW       17.421 mW
idle, share of full load                   11.3%           11.7%
quarter duty, share of full load           34.3%           34.6%
static IR drop, VDD and VSS                0.650%, 0.445%  0.650%, 0.449%
wire length                                755,955 um      781,161 um
=========================================  ==============  ==============

The worst setup path of release 1.1 at SS runs from ``u_scheduler.walk_candidate[2]`` to the enable of the
context store's clock gate, a path of the patch. Sign-off reads it at +25.2 ps and the flow's own report at
+3.7 ps. On release 1.0 the two timers differ by 3.3 ps. The difference on this clock gate enable was not
traced, so the margin of the patch's paths is stated with the lower figure in the integration notes.

Sign-off
--------

::

    SIGNOFF PASS rake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rake_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: all passed        (make checks, 1.0 layout)
    checks: all passed        (make eco-checks, 1.1 layout)

Lines of the ``rake_eco`` report:

::

    frozen placement pass 0 changes
    frozen listed pass 0 frozen.except names that match no change
    goals cells_added pass 4928 (at most 5200)
    goals nets_rerouted pass 10263 (at most 11000)
    equiv registers pass 15997 of 15997 registers' next states proved equal to the synthesised netlist
    rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    coverage lines pass 99.775 % (at least 90), 1329 of 1332 covered
    slack setup/func/SS pass 0.025175 ns (at least 0), u_scheduler.walk_candidate[2]$_DFFE_PP_/QN
        to u_context_store.u_store.u_gate.u_icg/ENA

In the same run the 1.0 stages gave ``6_final.def`` with MD5 ``4a0267ee4f640b6b83dbc9d3d0d0a43d``, as in the
1.0 clean run, and the 31 figures of ``rake`` in ``runs/signoff.csv`` came out unchanged. ``rake_eco`` wrote
its 31 figures beside them. The lock item passed under both names.

What failed on the way
----------------------

- **Reusing nets by their values.** A first form of the cone copy reused every net of the 1.0 netlist whose
  values over the random patterns equalled a net of the new synthesis. It converged to no equal netlist: each
  round's proof named one or a few further endpoints (``u_scheduler.ready[81]``, ``ready[100]``,
  ``ready[168]``, ``walk_candidate[4]`` and others), whose cones had read an old net that differs from the new
  one only in states that random values seldom reach. Filtering nets that hold one value in all but 64
  patterns and biasing the values did not stop it. Copying whole cones, down to the registers, converged in
  two rounds, for about 4,500 cells against about 1,000.
- **Leaves by value.** Registers had been found in the 1.0 netlist by their values too. Under whole cones the
  proof then stopped with no answer on a second reader of ``u_regs.u_req_sync.stage1``. Registers, macros and
  ports are now found by name. The proof runs with ``control_rule`` off, as the 1.0 equivalence job does,
  since the rule took the copied enable cone of the ready gate for a pulse hazard (tools notes, ECO proof).
- **Bare port.** A copied gate read ``rst_n`` straight from its port, which the sign-off port buffer rule
  failed in a development run. The cones now read each input through the buffer that 1.0 gives it.
- **Placement at the centres.** New cells placed at the centre of their connections and legalized into holes
  in the fill moved up to 26 um and left 4,351 gcell edges of overflow after the incremental global route.
  The router stalled at about 2,200 violations after 38 passes and was stopped. Removing all fill and letting
  the global placer spread the new cells around the locked 1.0 cells left 10 edges over capacity, and the
  router finished with no violation in under a minute.
- **Neighbours pushed aside.** The repair on placement wires moved ten 1.0 cells by one site to make room for
  its buffers, which the frozen placement check failed. The 1.0 cells now stay locked through every repair.
- **Fill in the except list.** ``FILLER_*`` was listed as an exception, but the placement check does not count
  fill, and the sign-off command failed an exception that matches no change. The list now names only the
  removed gates.
- **Thirteen runs.** The sign-off command accepts at most twelve runs in a bench list, so ``ahead`` ends with
  the ``report_wait`` scenarios.

Not run or not checked: the release bars (``signoff run --release`` on both configurations, side by side) were
started on the layouts of the clean run and stopped unfinished after 28 passed checks at each name, none
failed, with mutants, drc, goals and record not ended. The
ECO's views were read back (runs record ``views_readback``). No run of the bench on the ECO's netlist beyond
sign-off's gate-level item was made.
