DRC deck markers
================

The sign-off command runs the flow's KLayout deck (``platforms/asap7/drc/asap7.lydrc``) on
10 um windows of the final GDS and fails on every rule that stock blocks do not break. Each
window is cut with a margin of 0.6 um, in which every shape that touches the margin is kept
whole, and only markers that touch the window itself are counted.

We read the marker databases of a sign-off run on an earlier 16-lane layout. The run stopped
at its time limit after 67 of its 94 windows. Every marker of a rule outside the stock set
was traced to the cells, wires and vias under it in the DEF and the GDS.

Findings
--------

=============  =======  ==========  ========================================  ==================
Rule           Markers  In windows  Cause                                     Fix
=============  =======  ==========  ========================================  ==================
blank name     5,208    4,189       the deck's M1.S.2 line, in scan flops     none (stock rule)
GCUT.AUX.1     165      0           window cut, gate left out                 none
M2.A.1         26       0           window cut, via pad left out              none
M3.A.1         2        0           window cut, via pad left out              none
M4.W.5         58       0           window cut, via pad left out              none
M5.W.5         36       0           window cut, via pad left out              none
M6.W.5         4        0           window cut, via pad left out              none
V1.M2.EN.2     13       0           window cut, M2 end left out               none
M4.S.2         86       2           SRAM pins against their supply bars       none in the flow
M6.W.2         1        1           SRAM grid's M5 to M8 via stacks           ``7977853``
=============  =======  ==========  ========================================  ==================

Blank rule name
  The deck writes the markers of M1.S.2 under a blank name, and the sign-off command reads
  a blank name as M1.S.2, which is in the stock set. All 5,208 markers lie in the M1 of the
  kit's scan flops (SDFHx1 5,115, SDFHx2 86, SDFHx3 7).

Window edge
  Seven rules come from the cut alone. A cell's GCUT bar is kept where it reaches the margin
  while the gate under it lies just beyond (INVx1 at 20.304, 85.86 um, whose gate at
  20.429 um is outside a margin that ends at 20.414 um). The router writes a wire as short
  pieces and via cells, so a 27 nm piece of M2 or a 13 nm stub of M5 can be kept without
  the via pad that completes it. Every such marker lies within 41 nm of the margin's outer
  edge, more than 0.5 um outside its window, so none is counted.

M4.S.2
  The SRAMs have no layout, and the sign-off command draws each as the pins of its LEF. In
  ``fakeram_256x128`` 67 signal pins (0 to 0.024 um from the edge) share a track with a
  supply bar that starts at 0.048 um, 24 nm away where the deck asks for 40 nm.
  ``fakeram_256x64`` has 35 such pins. All 86 markers lie at these gaps on the pin edges of
  sample banks 1 and 2. The router's wire ends flush with the pin and adds nothing. The
  markers fall inside the macro's own M4 pin area, which the sign-off command takes as the
  abstract's own. The flow cannot move the kit's pins.

M6.W.2
  Each stack from the SRAM grid's M5 straps to its M8 straps had 14 rows of cuts across the
  1.6 um strap, which left an M6 pad of 0.50 by 1.54 um (``VIA56_14_5``). The deck allows
  0.64 um across M6's tracks. Commit ``7977853`` gives that ``add_pdn_connect`` a
  ``-max_rows`` of 2, so the pad is 0.17 um tall. The SRAM grid's M5 straps (0.504 um) still
  break M5.W.2, which is stock. At 0.48 um they would break M5.W.3 instead.

Checks
------

The deck was run with KLayout on windows cut in the same way. On the grid alone, built by
``flow/pdn.tcl`` on the 12-lane floorplan and streamed with ``flow/def_to_gds.py``:

===========================================  ======================  =====================
Deck run                                     14 rows (before)        2 rows (``7977853``)
===========================================  ======================  =====================
M6.W.2, M4 to M9 of the whole die            468                     0
M6.W.2, window over the context store        7                       0
Other rules beyond the stock set             0                       0
===========================================  ======================  =====================

Six windows of the 16-lane layout were cut again with a margin of 1.5 um. None of their 42
window-edge markers came back, and the new ones of the same kinds lay only on the new
margin's edge (within 37 nm of it). The M6.W.2 marker stayed.

The fakeram LEFs' M4 pins, supplies included, run through the deck alone gave 134 M4.S.2
markers for ``fakeram_256x128`` and 70 for ``fakeram_256x64``, two a gap.

The whole flow was then rebuilt with the flow scripts of commit ``7977853`` at 12 lanes, and
the deck ran on 14 windows of its GDS: the west edge at the clock port, two at the top of the
sample window's channel, the pin channels of the sample and hypothesis banks, the grid over
the context store, five areas of logic and two on the bottom edge. Inside the windows there
were 7,167 markers of stock rules and none of any other. Outside them, at the margin's edge,
lay GCUT.AUX.1 (15), M4.W.5 (8), M6.W.5 (2) and M2.A.1 (1).

Not checked
-----------

- The sign-off command's own drc item has not run to its end on any layout, so its
  judgement of the M4.S.2 markers inside the SRAM pin area is not yet seen. The cuts above
  hold no SRAM pins.
- Static IR drop was not run again with the smaller M5 to M8 stacks.
