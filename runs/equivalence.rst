Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist of the CI flow's last database (after detailed
placement, scan-inserted) against the RTL that synthesis read. The netlist loses its scan
outputs and tap cells, the reference its scan outputs, and ``scan_en`` is held low. Both
clocks are named and glitches are not looked for. Only exit 0 passes, within 300 s. The
commands and job stand in ``tools/``.

The check passes since run 13, in 60 to 78 s on the 12-lane placed netlist, and the whole
CI flow up to it took 150 s at 4 threads (run 15). It claims that every power-up of the
netlist acts as some power-up of the RTL, with registers matched by the checker rather than
paired by name, and it lets an unknown value of the RTL take any value in the netlist.

Runs
----

Runs 1 to 9 are on ``LANES`` = 16 netlists of RTL commits ``0346de3`` to ``c9b41bc``, with
4 threads, and their times are rounded to the minute. Runs 10 to 14 and 16 are on the
12-lane netlists of RTL commit ``6c74872`` (66,967 cells after synthesis), with 4 threads
(run 10 with 3) and a budget of 900 s (run 10 600 s, run 16 300 s). Run 15 is ``make
equivalence`` in a clean export of commit ``ddde8d7`` (RTL commit ``5540b98``, 67,072
cells), which ran synthesis, floorplan and placement first.

==  ===================  ==========================  =======================================  ======
#   Candidate            Job                         Outcome                                  Time s
==  ===================  ==========================  =======================================  ======
1   placed               stage hints, paired         no answer, 11,495 registers unpaired     300
2   placed               as 1, one copy of the RTL   no answer, 25,866 unpaired, 424 differ   180
3   placed               synthesis hints, gates as   no answer, 28,504 registers unpaired     240
                         enables
4   placed               as 3, complements allowed   no answer, budget spent                  1,200
5   synthesized          as 4                        no answer, budget spent                  1,200
6   synthesized          as 3, one-way mode          no answer, asks for the resets           180
7   synthesized          as 6, resets 20 cycles      no answer, budget spent                  1,200
8   synthesized          as 3, settled mode          no answer, no relation found             540
9   placed               against the floorplan's     **equivalent**, exit 0                   20
                         netlist, no RTL
10  placed               as 4, 12 lanes              no answer, budget spent                  600
11  placed               one-way mode with the       no answer, no relation found             645
                         synthesis hints
12  synthesized          as 11, unknowns of the      **equivalent**, exit 0                   88
                         RTL take any value
13  placed               as 12                       **equivalent**, exit 0                   78
14  placed, spoiled      as 12                       **not equivalent**, exit 1, at           424
                                                     ``hrdata[3]``
15  placed               as 12, from ``make``        **equivalent**, exit 0                   60
16  placed, spoiled      as 14, budget 300 s         **not equivalent**, exit 1, at           288
                                                     ``hrdata[3]``
==  ===================  ==========================  =======================================  ======

Run 1 compared a netlist with a reference that was read two minutes later from a
working tree that had changed in between. Synthesis now copies the RTL it reads into the
build folder, and the reference is written from that copy.

Each differing output in run 2 rests on a register of the same value in both
designs, with opposite outputs:

::

    golden rpt_data[0] = 0, candidate rpt_data[0] = 1,
    leaves: _41528_[0]:q = 0, u_peak_sorter.beat[0]$_DFFE_PP_:q = 0

The kit's flip-flops store the complement of D (``next_state : "!D"``, output ``QN``), and
synthesis drives ``rpt_data[0]`` through an inverter from ``QN``. The checker pairs the
register with the RTL's by name, and the differing outputs suggest that it reads the stored
complement as the value. Allowing complements needs paired registers and plain controls, and
with these (runs 4 and 5) the search did not end within the budget.

The layout's own changes are proved (run 9): the netlist that layout reads at the floorplan and the
placed netlist, with its scan flops, chains, moved clock gate test enables, repair buffers and
rebuilt cones, are equivalent (the checker accepted the certificate in strict mode, register
by register). The step from the RTL to the synthesized netlist stayed open until run 12.

Unknown values of the RTL
-------------------------

Runs 11 and 13 differ in one setting. The reference keeps as unknown the five reads that can
pass the end of a vector (``survivors_wide`` and ``drop_map`` in ``scheduler.v``, the code
words in ``gold_chip`` and ``masked`` in ``code_gen.v``), which synthesis also warns of. Up to
run 11 the netlist had to agree with the RTL whatever such a value held, which no netlist
can do where the index leaves the range, so the checker found no relation between the
registers. A netlist is free to take any value there, and from run 12 on the job says so.
A five-line design with one read past an end showed the same. It passed with this setting
and ended without an answer without it.

This setting needs registers that are matched by the checker. Pairing by name would also
need complements allowed, because the flip-flops that the flow uses (DFFHQN and SDFH) store
the complement of their data pin, and that search ran out of time (runs 4, 5 and 10). The recipe stops if the
reference shows undriven nets, high impedance or case pragmas, which the setting would
let pass as well. It did so on a copy of the RTL in which the core reset also reads a
wire that nothing drives (``u_reset_sync.hold``), before the checker started.

Runs 14 and 16 are the check of the check: run 13's netlist with the inverter that drives
``hrdata[3]`` replaced by a buffer. Both ended with a difference at ``hrdata[3]`` and exit 1,
after 424 s under a budget of 900 s and after 288 s under the 300 s of ``make equivalence``.

Not checked: glitches on clocks and resets, clock crossings, and the scan mode, in which
``scan_en`` is high. The scan shift is covered by its own simulation (``scan_shift.rst``).
