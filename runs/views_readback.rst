Hand-off views read back
========================

We read the hand-off views once as the integration team would, to see that each one agrees with the
layout. The scripts were written and first run on the final database of the flow at commit ``48cb53a``.
The figures below are those of the release layout: ``make signoff`` at commit ``696fc42`` built it in a
fresh clone, and ``make views-readback`` then ran there with the scripts of that commit. The clean run at
``c6d903f`` built the same layout again (the same ``6_final.def`` and ``1_synth.v``, by MD5), so these
are its figures too. The earlier figures on ``48cb53a`` are kept where they differ.

The read-back is three scripts. ``flow/views_readback.py`` (KLayout) compares the LEF with the GDS.
``flow/readback_flat.tcl`` writes the flat block's port slacks at one corner, and
``flow/views_readback.tcl`` then times that corner's Liberty in a wrapper under the port budgets and
links the netlist with that corner's SPEF in the static timer.

LEF against GDS
---------------

::

    readback: LEF size 251.910 x 167.940 um, GDS outline 251.910 x 167.940 um at (0.000, 0.000)
    readback: 398 LEF signal pins, 398 with a GDS label on the same layer inside the pin, 398 GDS signal labels
    readback: LEF supply pin VDD, POWER 33 shapes on M9, GDS labels 1
    readback: LEF supply pin VSS, GROUND 32 shapes on M9, GDS labels 1
    readback: GDS metal layers M1 M2 M3 M4 M5 M6 M7 M8 M9
    readback: LEF layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    readback: M1 LEF obstruction covers 100.0% of the outline
    ...
    readback: M7 LEF obstruction covers 100.0% of the outline
    readback: M8 LEF obstruction covers 42.1% of the outline, GDS metal 2798.7 um2, of it outside the LEF's obstructions and pins 0.000 um2
    readback: M9 LEF obstruction covers 0.0% of the outline, GDS metal 16286.6 um2, of it outside the LEF's obstructions and pins 0.000 um2

Outline, signal pins and layers agree. The first read found the LEF blocking M8 and M9 whole, as the
abstract writer does for every layer the block occupies, although the integration notes let the top
route over the block on M8 and M9 clear of its straps. ``flow/views.tcl`` now replaces those two
obstructions with the block's own M8 and M9 metal: the SRAM grid's M8 straps, and on M8 the footprint
of every M9 strap, which covers the via stacks below it. M9 carries only the supply pins. The script
then checks that no M8 or M9 metal of the GDS lies outside the LEF's obstructions and pins.

==========================================  ============  ============
LEF of the layout of ``48cb53a``            Before        After
==========================================  ============  ============
M8 obstruction, share of the outline        100.0%        42.1%
M9 obstruction, share of the outline        100.0%        0.0%
GDS metal on M8 and M9 that the LEF hides   0 um2         0 um2
==========================================  ============  ============

OpenROAD read the new LEF with the kit's technology LEF by hand: one macro of 251.910 x 167.940 um,
400 pins and 515 obstruction rectangles. The GDS holds one label for each supply net, where the LEF
has 33 VDD and 32 VSS straps.

Liberty against the flat block
------------------------------

Each corner's Liberty was linked in a wrapper with the budgets of the specification (410 ps on samples
and symbols, 510 ps on reports, 2.0 ns on AHB-Lite, 40% of the period on the scan ports, 10 fF on every
output). The outside registers are virtual clocks with the flat block's reference register arrival as
their early and late latency, the block's clocks are propagated, and the 5% cell derates of the top
apply. Slacks are compared port by port with the flat block at the same corner, on that corner's SPEF
and the constraints that the views were written from:

::

    readback: SS setup 366 ports, model minus flat from -0.8 to 10.5 ps, largest at sym_ready (flat 103.7, model 114.1); flat credit up to 31.7 ps
    readback: SS hold 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[12] (flat 146.1, model 145.5); flat credit up to 31.7 ps
    readback: TT setup 366 ports, model minus flat from -0.8 to 6.4 ps, largest at sym_ready (flat 258.0, model 264.4); flat credit up to 22.6 ps
    readback: TT hold 366 ports, model minus flat from -0.5 to 0.0 ps, largest at scan_out[5] (flat 115.4, model 114.9); flat credit up to 22.6 ps
    readback: FF setup 366 ports, model minus flat from -0.6 to 5.1 ps, largest at sym_ready (flat 338.6, model 343.7); flat credit up to 20.5 ps
    readback: FF hold 366 ports, model minus flat from -0.3 to 0.0 ps, largest at scan_out[10] (flat 60.9, model 60.6); flat credit up to 20.5 ps

Hold agrees within 0.6 ps at every corner. Setup agrees within 0.8 ps on the pessimistic side, but the
model gives ``sym_ready`` up to 10.5 ps more setup slack than the flat block (SS, 6.4 at TT and 5.1 at
FF). On the layout of ``48cb53a`` every port had agreed within 1 ps, ``sym_ready`` included. The cause on
the release layout was not traced, and the number of ports beyond 1 ps was not counted. The integration
notes ask the top to keep that margin on ``sym_ready``. Two things had to be set before the views agreed
as well as this:

- With ideal clocks the timer takes the model's insertion delay back off its clock pin, which made
  ``smp_valid`` fail setup by 238 ps. The clocks at the block's pins must be propagated.
- The model's clock-to-output arcs are nominal, so the top's 5% cell derates must apply to them. At
  SS the arc to ``sym_data[22]`` is 657.3 ps late and 626.8 ps early, where the flat block's derated
  path gives 689.9 and 595.9 ps. Without the derates the model was up to 22.4 ps optimistic in setup
  and 19.8 ps in hold against the flat block's own report. Input setup and hold arcs agree either way.

The flat constraints count output delays from a register inside the block, which shares part of the
tree with the port registers, so the flat slack of an output takes a reconvergence credit of up to
31.7 ps (SS) that no outside register gets. The comparison is made against the flat slack without it,
and the views are pessimistic by that credit against the flat block's own report. The 27 ports left
out have no timed path in either (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and the constant
``rpt_data[63:46]``), and ``rst_n``, ``scan_en`` and ``test_mode`` were not compared.

Netlist and SPEF
----------------

::

    readback: SS netlist links with 79559 instances, 30 ports, 82700 nets; SPEF holds 82493 nets
    readback: SS 207 drivers unannotated, 0 of them with a load, 0 partially unannotated

The same lines came at TT and FF. No driver with a load lacks parasitics. On the layout of ``48cb53a``
the 305 such drivers were 190 ``CON`` outputs of adder cells alone on a net, 107 unconnected ``CON``
outputs and 8 clock gate outputs alone on their nets. The 207 of the release layout were not sorted
again, and the clock gates were not traced further.

The first read printed "0 nets unannotated" because the script looked for a line that the timer does
not print, and its count stayed at the default. The script now stops when it finds no counts, and it
reports the unannotated drivers by whether they have a load. With five nets taken out of a copy of the
SS SPEF it printed ``310 drivers unannotated, 5 of them with a load``.

Not checked
-----------

- The SDC views were not read back: their port delays name registers inside the block as reference
  pins, so they serve only with the netlist.
- The pin, scan, clock and power views were written and checked against the database by their own
  scripts, but no second reader used them.
- No DRC or LVS ran on the views' GDS here, and the SRAMs in it are abstracts.
