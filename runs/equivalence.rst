Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist of the CI flow's last database (after detailed
placement, scan-inserted) against the RTL that synthesis read. The netlist loses its scan
outputs and tap cells, the reference its scan outputs, and ``scan_en`` is held low. Both
clocks are named and glitches are not looked for. Only exit 0 passes, within 1,200 s. The
commands and job stand in ``tools/``. The check does not pass yet.

Runs
----

All runs are on ``LANES`` = 16 netlists of RTL commits ``0346de3`` to ``c9b41bc``, with 4
threads. Times are rounded to the minute.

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
by register). What stays open is the step from the RTL to the synthesized netlist.
