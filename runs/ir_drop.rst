Static IR drop
==============

``make ir IR_STAGE=6_final`` (``flow/ir_drop.tcl``) runs the power grid analysis on the routed
database at SS (0.63 V), with the block fed at its M9 straps, which are its supply pins. The
specification's limit is 2.5% a rail, 15.75 mV.

Power at full load
------------------

The workload's activity was not used here. The cells are taken to toggle on 20% of the
cycles, inputs too, with the clock tree as propagated, and the SRAMs take the
specification's figures in place of their views' own 2.8 mW: 1.5 mW for each 256x128 and
0.8 mW for each 256x64, 10.7 mW in all. The cell power is an estimate on placement wires.

Measurements
------------

With M9 straps of each net 12 um apart (1.6 um wide), on the routed layout of RTL commit
``0346de3``:

::

    Net              : VDD
    Total power      : 7.05e-02 W
    Worstcase IR drop: 1.30e-02 V
    Percentage drop  : 2.06 %
    Net              : VSS
    Worstcase IR drop: 1.46e-02 V
    Percentage drop  : 2.31 %

The worst pins were clock buffers and the SRAM clock gates at the top of the sample
window's channel (x 121 to 137 um, y 170 um), where the average drop was about 1.4 mV. The
SRAM halos cut the rails in that channel to 16 um, and with straps 12 um apart such a rail
met only one via stack of each net, which carried the whole row's current under the clock
buffers. Elsewhere the drop stayed under 10 mV.

We set the pitch so that every channel rail meets two stacks of each net: 8 um, with the
width kept at 1.6 um, since M9 carries no signals. On the routed layout of RTL commit
``c9b41bc``:

==========  ===================  ===================
Net         M9 pitch 12 um       M9 pitch 8 um
==========  ===================  ===================
VDD         13.0 mV (2.06%)      9.1 mV (1.45%)
VSS         14.6 mV (2.31%)      6.8 mV (1.08%)
Power       70.5 mW              67.0 mW
==========  ===================  ===================

The two columns are of different RTL commits and floorplans (the die moved from 260.01 to
257.58 um wide), so the comparison is not exact. The worst VDD pin is now a clock buffer at
(135.9, 168.2) um, and the worst VSS pin one at (74.6, 96.7) um.

Open
----

- The analysis warns that four pins of the hypothesis banks have 3.6% of their metal joined
  to no strap (PSM-9101). It counts that metal as joined to the nearest metal in the bank,
  which the sign-off may not do.
- The drop rests on a 20% activity estimate, not on the workload's activity, and no figure
  here comes from the sign-off command's own ir check.
