ECO: reuse of proved-equal nets
===============================

The functional ECO of release 1.1 copies the whole fan-in cone of every changed register,
clock gate and macro input from the patched synthesis into the release 1.0 database, down to
the registers, macros and input port buffers. With ``ECO_REUSE = 1`` the cones stop at nets
that are proved equal to nets of the start database's netlist, and the copied gates read those
nets instead. The rounds and their proof against the patched synthesis are unchanged. This
record measures the method on the release 1.1 patch (``eco/ahead.patch`` on the 1.0
database), whose synthesis, netlists and rounds already exist.

Method
------

Each round runs ``flow/eco_cones.py`` twice and the equivalence checker in between.

1. The simulation of the round, as before, finds the changed endpoints. It also keeps a
   signature of the values of every net of both netlists over the 1,048,576 patterns. A
   net of the copied cones and a net of the start netlist with the same signature form a
   candidate pair, two at most for each new net. Nets that hold one value on every pattern
   are left out. Start nets that stay in use after the edits come before those of the cones
   that the edits leave without a load.
2. ``flow/eco_reuse.py`` writes both sides as one combinational module, with the registers,
   macro outputs and ports as inputs matched by name and one output for each pair. The
   equivalence checker compares the outputs, with ``scan_en`` held at 0. Pairs that it finds
   different are dropped and the rest proved again, until a run passes.
3. The second pass reads the changed endpoints of the first, skips the simulation, and copies
   each cone down to the first proved net on each branch.

We chose proved pairs over a cut at the first gates whose function changed. The patched
synthesis is a new mapping of the whole design, so its gates and net names do not match
those of the start netlist, and "the same gate" has no meaning without such a matching. A
proved pair is that matching, found where it exists, and the highest proved net on each
branch of a cone is the cut at the changed function.

The method is sound for these reasons:

- The proof treats registers, macro outputs and ports as free inputs. It holds in every
  state, reachable or not, so a reused net computes what the copied gates would have
  computed in every state.
- The edits only reconnect register, clock gate and macro inputs and remove gates that drive
  nothing. A reused net keeps its function after the edits.
- Simulated values only propose pairs. The release 1.1 attempt that reused nets by their
  values alone failed on false matches, and this run found such matches again (table below),
  which the proof dropped.
- The round proof of the whole database against the patched synthesis stays as the final
  check.

Figures
-------

Both columns are ``make eco-logic`` on the same inputs, each run twice, on a machine shared
with other jobs, so the run times (minutes and seconds) vary with its load. The second run of
each gave the same edits as the first. The placement figures are from ``7_2_place`` of each.

==============================================  ================  ================
Figure                                          whole cones       ECO_REUSE = 1
==============================================  ================  ================
changed endpoints, rounds 1 and 2               277, 278          277, 278
rounds to an equal netlist                      2                 2
candidate pairs, rounds 1 and 2                 none              2,824, 2,930
pairs that differ, rounds 1 and 2               none              46, 39
proof runs of the pairs, rounds 1 and 2         none              4, 3
start nets read in place of copied logic        none              388, 408
gates copied, round 2                           4,548             1,178
cells removed, round 2                          2,573             1,208
run time of ``make eco-logic``, two runs       5:32, 7:41        6:56, 8:03
cells placed by ``7_2_place`` (with buffers)    4,926             1,374
nets to route after ``7_2_place``               6,457             2,692
setup WNS before repair, SS                     -370.0 ps         -511.4 ps
setup WNS after the global route, SS            -23.2 ps          -8.0 ps
hold WNS after the global route                 6.7 ps            6.8 ps
==============================================  ================  ================

The whole-cones run gave edits, rounds, reports and the removed list byte for byte equal to
those of release 1.1. The pairs cover 2,595 of the 4,414 nets of the first round's cones, and
2,558 new nets kept a proved pair. Most proved nets lie below a higher proved net, so 388 start
nets were read. Each proof run of the pairs took about 4 s at 8 threads, and the simulation
of the first pass about 3 minutes, as before. The second pass took about 40 s, so reuse adds
a minute or two to a run of two rounds.

With whole cones the worst path after the global route ends at the ready bits' clock gate
(``u_scheduler.u_gate_ready``, from ``u_scheduler.reserve_ctx[3]``) at -23.2 ps, which the
repair stages of release 1.1 brought to +3.7 ps in the flow's final report.

With reuse the worst setup path after the global route runs from
``u_scheduler.walk_candidate[0]`` through eleven 1.0 cells to a reused net, then through five copied gates and a repair buffer to the
enable of the context store's clock gate, which is the worst path of release 1.1 too:

::

    ^ _081911_/Y (OA332x1_ASAP7_75t_L)        1097.23
    v eco_cell_0/Y (INVx2_ASAP7_75t_SL)       1109.06
    ...
    ^ u_context_store.u_store.u_gate.u_icg/ENA  1257.65
      slack (VIOLATED)                           -8.02

The 1.0 cells of that path are locked, so the repair can size only the copied gates. After
``7_3_route`` with reuse the extracted wires gave +18.1 ps setup at SS and +5.5 ps hold at
FF (``reports/7_3_route_summary.txt``), and the router ended with no violation. ``7_4_repair``
then added 38 cells and routed 93 nets again, for a wire length of 766,080 um (1.0:
755,955 um, release 1.1: 781,161 um). Its timing report gives +22.5 ps setup at SS and
+8.4 ps hold at FF, where release 1.1 ends at +3.7 ps and +8.8 ps in the flow's final report.

::

    timing: 7_3_route slow       setup WNS    18.1 TNS       0.0 (0) hold WNS   30.2 TNS      0.0 (0)
    timing: 7_3_route fast       setup WNS   233.0 TNS       0.0 (0) hold WNS    5.5 TNS      0.0 (0)
    timing: 7_4_repair slow       setup WNS    22.5 TNS       0.0 (0) hold WNS   30.2 TNS      0.0 (0)
    timing: 7_4_repair fast       setup WNS   233.0 TNS       0.0 (0) hold WNS    8.4 TNS      0.0 (0)

With reuse the ECO adds 1,178 + 196 + 38 = 1,412 cells and removes 1,208 before fill, against
4,928 added and 2,573 removed in release 1.1, and its router works on 2,692 nets, against
6,457.

What failed on the way
----------------------

- **Clock gate added by the second pass.** The second pass first read the endpoint list as
  endpoints named by a proof, which adds the clock gate of each named register. It then
  patched 278 endpoints against the first pass's 277. It now takes the list as it is.

Not run: ``7_final`` and sign-off with reuse, so the sign-off count of rerouted nets and the
final slack are not known, and the whole-cones column was not taken past ``7_2_place`` in this
build folder. Complement pairs (a start net equal to the inverse of a new one, read through a
new inverter) were not tried.
