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
FF). No other port was beyond 1 ps. On the layout of ``48cb53a`` every port had agreed within 1 ps,
``sym_ready`` included. The section on ``sym_ready`` below traces the gap to the model writer and gives the
fix. Two things had to be set before the views agreed as well as this:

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

sym_ready
---------

The setup gap at ``sym_ready`` is a timing arc that the model writer leaves out. The kit's full adder
(``FAx1``) has an arc from its ``CON`` output to its ``SN`` output. The half adder (``HAxp5``, not used in
the block) has the same arc, and no other cell of the kit has an arc that starts at an output pin. The
worst path from ``sym_ready`` runs through the carries of three adders in the logic of the symbol
buffer's fill count (``u_symbol_out.fill``) and then from ``CON`` to ``SN`` of the last one. The flat block
at SS, on the read-back's constraints and SPEF:

::

                        410.00  852.74 v input external delay
     1    0.83    0.00    0.00  852.74 v sym_ready (in)
     1    1.73   90.45   54.38  976.93 ^ _084950_/CON (FAx1_ASAP7_75t_R)
     1    1.73   60.69   53.85 1030.85 v _084951_/CON (FAx1_ASAP7_75t_R)
     1    1.81   86.00   61.20 1092.12 ^ _084952_/CON (FAx1_ASAP7_75t_R)
     1    1.08   58.75   38.95 1131.08 v _084952_/SN (FAx1_ASAP7_75t_R)
                 10.60    0.03 1218.62 ^ u_symbol_out.fill[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        369.19 1386.44   clock network delay (propagated)
                        -34.15 1322.29   library setup time
                                103.67   slack (MET)

With ``set_disable_timing -from CON -to SN`` on the adder cells, the same session takes the adder's own
``A`` to ``SN`` arc instead:

::

   1.08   58.75   87.16 1118.01 v _084952_/SN (FAx1_ASAP7_75t_R)
                         116.73   slack (MET)

A rising ``sym_ready`` then has 114.13 ps and a falling one 116.73 ps. These are exactly the slacks of the
SS model's setup arc in the wrapper, whose constraints at zero slews are 20.38 ps (rise) and 17.78 ps
(fall) against 24.13 and 30.84 ps in the flat block. A model written in a session with the arc disabled
gave ``sym_ready`` the same tables to the digit, and no other arc moved by more than 0.03 ps (two output
tables came out on other load points). The whole gap is therefore this arc, and the input slew, the pin
capacitance, the capture clock and the derates add nothing to it. The gap did not change with the input transition either (3.75 and 13.06 ps from 0 to
318 ps at SS). The static timer, on the netlist and the SS SPEF, takes the same path through ``CON``
(104.44 ps). Its own model writer keeps the arc, but its scalar constraints lie about 37 ps below the flat
block's at both edges, about what the block's derates add, so it was not used.

We timed every port at each corner with and without the arc to bound the error. Only the setup of
``sym_ready`` loses slack to it, by the figures below. No hold slack and no output moves:

=======  ==========================  ==========================
Corner   Rising ``sym_ready`` (ps)   Falling ``sym_ready`` (ps)
=======  ==========================  ==========================
SS       3.75                        13.06
TT       0.00                        8.14
FF       0.00                        5.96
=======  ==========================  ==========================

``flow/timing_view.tcl`` now times every port with and without the arc before it writes the model, and
raises each input's setup and hold constraint tables by the slack that the port loses, at every entry.
A clock-to-output arc that loses slack stops the view, because the script does not correct those, and
so does a constraint that it cannot find in the model. The model is written to a file of its own first,
so that a failed correction leaves no Liberty behind. Both stops were seen on spoiled copies of the
script (the output check applied to the inputs, and a table name that does not match), each ending with
exit 1 and no Liberty. On the release layout the sessions printed:

::

    timing view: sym_ready setup rise constraint raised by 3.75 ps
    timing view: sym_ready setup fall constraint raised by 13.06 ps
    timing view: sym_ready setup fall constraint raised by 8.14 ps
    timing view: sym_ready setup fall constraint raised by 5.96 ps

The first two lines are SS, the others TT and FF. The new Liberty differs from the release's only in those
tables. The read-back of the three new views on the release layout:

::

    readback: SS setup 366 ports, model minus flat from -0.8 to 0.5 ps, largest at sym_data[56] (flat 333.7, model 333.0); flat credit up to 31.7 ps
    readback: SS hold 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[12] (flat 146.1, model 145.5); flat credit up to 31.7 ps
    readback: TT setup 366 ports, model minus flat from -0.8 to 0.0 ps, largest at sym_data[16] (flat 393.2, model 392.4); flat credit up to 22.6 ps
    readback: TT hold 366 ports, model minus flat from -0.5 to 0.0 ps, largest at scan_out[5] (flat 115.4, model 114.9); flat credit up to 22.6 ps
    readback: FF setup 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[54] (flat 458.7, model 458.1); flat credit up to 20.5 ps
    readback: FF hold 366 ports, model minus flat from -0.3 to 0.0 ps, largest at scan_out[10] (flat 60.9, model 60.6); flat credit up to 20.5 ps

The setup slack of ``sym_ready``, and the range of model minus flat over all 366 ports, before and after:

=======  ==========  ============  ===========  ==================  ==================
Corner   Flat (ps)   Model before  Model after  All ports before    All ports after
=======  ==========  ============  ===========  ==================  ==================
SS       103.67      114.13        103.67       -0.8 to 10.5        -0.8 to 0.5
TT       258.04      264.44        258.04       -0.8 to 6.4         -0.8 to 0.0
FF       338.58      343.66        338.58       -0.6 to 5.1         -0.6 to 0.0
=======  ==========  ============  ===========  ==================  ==================

Hold is the same as before at every corner (-0.6 to 0.0 ps at SS). The largest optimistic setup gap left
is 0.46 ps at ``scan_out[5]`` (SS), which was there before the change.

Not checked:

- The views were written with the scripts and the variables of the Makefile's recipe in a copy of the
  release build folder, not through ``make views``. The clean run below wrote them through ``make views``.
- The views of release 1.0 were written before this fix and still give ``sym_ready`` up to 10.5 ps too
  much setup slack.
- Why the layout of ``48cb53a`` did not show the gap, and the 0.46 ps at ``scan_out[5]``, were not traced.
- The gap was checked over the input transition at SS only.

Release 1.1 and the rebuilt 1.0 views
-------------------------------------

The clean ``make signoff`` at commit ``29ae116`` wrote the views of both layouts through ``make views`` and
``make eco-views``, with the corrected view script, one corner a session. ``make views-readback`` and
``make eco-readback`` then ran in the same clone. Each view session of both layouts raised the constraint of
``sym_ready`` as above (SS rise 3.75 ps and fall 13.06 ps for 1.0, 13.07 ps for 1.1; TT 8.14 ps and FF
5.96 ps for both).

Release 1.0, rebuilt:

::

    readback: SS setup 366 ports, model minus flat from -0.8 to 0.5 ps, largest at sym_data[56] (flat 333.7, model 333.0); flat credit up to 31.7 ps
    readback: SS hold 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[12] (flat 146.1, model 145.5); flat credit up to 31.7 ps
    readback: TT setup 366 ports, model minus flat from -0.8 to 0.0 ps, largest at sym_data[16] (flat 393.2, model 392.4); flat credit up to 22.6 ps
    readback: FF setup 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[54] (flat 458.7, model 458.1); flat credit up to 20.5 ps
    readback: SS netlist links with 79559 instances, 30 ports, 82700 nets; SPEF holds 82493 nets

Release 1.1:

::

    readback: LEF size 251.910 x 167.940 um, GDS outline 251.910 x 167.940 um at (0.000, 0.000)
    readback: 398 LEF signal pins, 398 with a GDS label on the same layer inside the pin, 398 GDS signal labels
    readback: M8 LEF obstruction covers 42.1% of the outline, GDS metal 2798.7 um2, of it outside the LEF's obstructions and pins 0.000 um2
    readback: SS setup 366 ports, model minus flat from -0.8 to 0.4 ps, largest at sym_data[56] (flat 335.2, model 334.4); flat credit up to 31.7 ps
    readback: SS hold 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[12] (flat 144.6, model 144.0); flat credit up to 31.7 ps
    readback: TT setup 366 ports, model minus flat from -0.8 to 0.0 ps, largest at sym_data[16] (flat 394.1, model 393.3); flat credit up to 22.6 ps
    readback: TT hold 366 ports, model minus flat from -0.5 to 0.0 ps, largest at scan_out[5] (flat 115.2, model 114.7); flat credit up to 22.6 ps
    readback: FF setup 366 ports, model minus flat from -0.6 to 0.0 ps, largest at sym_data[54] (flat 458.7, model 458.1); flat credit up to 20.5 ps
    readback: FF hold 366 ports, model minus flat from -0.3 to 0.0 ps, largest at scan_out[10] (flat 60.4, model 60.0); flat credit up to 20.5 ps
    readback: SS netlist links with 81914 instances, 30 ports, 85064 nets; SPEF holds 84857 nets
    readback: SS 207 drivers unannotated, 0 of them with a load, 0 partially unannotated

The LEF, pins and supply straps of release 1.1 read as those of 1.0, since the ECO keeps the outline, the pins
and the grid. The Liberty of both layouts agrees with the flat block within 0.8 ps on the pessimistic side and
0.5 ps on the optimistic side at every corner, in setup and hold. The same lines came for the netlist at TT
and FF. The SRAMs' black boxes and the other limits of the first read-back apply to both.

