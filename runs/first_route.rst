First routed layout
===================

Once the RTL's timing fixes were in (commits ``0f5d034``, ``6420639`` and ``0346de3``), the
flow of commit ``6dd8760`` ran from synthesis to GDS on RTL commit ``0346de3`` at
``LANES`` = 16. Placed timing was -13.3 ps at SS, and the tree closed it.

Global route
------------

Signals are routed on M2 to M7 with a quarter of each layer's tracks held back, and the
clock trunk on M5 to M7. The router reported:

::

    [INFO GRT-9010] 93 gcell edges exceed the adjusted capacity by 94 tracks; all have free tracks.
    route: global route with 80 gcell edges over the adjusted capacity, setup WNS 8.3 ps, hold WNS 10.0 ps

No gcell edge is over its real capacity. The congestion map (``reports/5_1_congestion.png``)
shows two small clusters, below the context store among the register block's table and
just below the inner sample banks where the window fans out to the lanes, each one or two
tracks over the adjusted capacity. Since setup was met at global route, detailed routing
went ahead.

Detailed route
--------------

The router closed all but two faults, which it could not open in twelve rounds:

::

    violation type: Metal Spacing
        srcs: net:_018423_ inst:u_energy_acc.u_bank_1.u_macro
        bbox = (215.6000, 128.6400) - (215.6240, 128.6880) on Layer M4
    violation type: Metal Spacing
        srcs: net:_018295_ inst:u_energy_acc.u_bank_3.u_macro
        bbox = (240.3200, 128.6400) - (240.3440, 128.6880) on Layer M4
    [WARNING DRT-9910] 2 violations are left after 12 rounds; this layout does not close.

Both lie where the two banks of a stacked hypothesis pair abutted. The lowest pin of the
upper bank sits 48 nm above its edge, so the wire into it ran at the lower bank's M4
obstruction. The banks of a pair now stand two rows (1.08 um) apart (``flow/macros.tcl``).

In the same step the M9 straps went from 12 to 8 um (see the record on static IR drop). The
next run, on RTL commit ``c9b41bc``, routed with no fault:

====================================  ==============  ==============
Figure                                0346de3, 12 um  c9b41bc, 8 um
====================================  ==============  ==============
Gcell edges over adjusted capacity    80              126
Setup WNS at global route ps          8.3             3.9
Router faults left                    2               0
Antenna faults                        0               0
====================================  ==============  ==============

The denser straps take more tracks on M3 to M8 for their via stacks, which shows as more
edges over the adjusted capacity, all still with free tracks.

Routed timing
-------------

Extracted parasitics, both modes, on RTL ``c9b41bc`` (``reports/6_final_summary.txt``):

===============  ============  ============  ===========  ==========
Scene            Setup WNS ps  Setup TNS ps  Hold WNS ps  Hold TNS ps
===============  ============  ============  ===========  ==========
func, SS         14.2          0             10.0         0
func, FF         245.1         0             3.5          0
shift, SS        3,019.1       0             10.0         0
shift, FF        3,494.4       0             3.5          0
===============  ============  ============  ===========  ==========

The 565 port registers of ``clk`` lie within 13.4 ps (SS) and 12.4 ps (FF) of the mean
arrival, and the SRAM clock pins within 6 ps. The GDS was merged with KLayout. The
sign-off command has not been run on this layout, and the KLayout DRC deck has not been run.
