Routed layout at 12 lanes
=========================

RTL commit ``6c74872`` sets ``LANES`` to 12, and the Makefile takes the RTL's default. The
flow at commit ``19a7c12`` (M9 straps 8 um apart, stacked banks two rows apart) ran from
synthesis to GDS on that commit's RTL.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Cells after synthesis                  66,967 (15,983 flops)
Die                                    251.91 x 167.94 um (3:2)
Utilization at the floorplan           53.03%
Clock tree, clk                        421 to 444 ps, skew 23.0 ps
Port registers from the mean (SS, FF)  8.3 ps, 10.9 ps after the tree
Hold cells after the tree              4,405
Gcell edges over adjusted capacity     67, none over the real one
Router faults, antenna faults          0, 0
Cell area after routing                13,387 um2 with taps, no fill
SLVT share                             4.6% after global route
Static IR drop, VDD and VSS            1.48% and 0.99% at 62.2 mW
=====================================  ===========================

===============  ====================  ====================  ===================
Scene            After tree, setup ps  Routed, setup ps      Routed, hold ps
===============  ====================  ====================  ===================
func, SS         18.7                  36.9                  19.6
func, FF         243.7                 263.0                 4.9
shift, SS        3,133.4               3,107.8               19.6
shift, FF        3,526.6               3,541.4               4.9
===============  ====================  ====================  ===================

Setup TNS is 0 in every scene. The routed slack comes from extracted wires in the flow's own
timer. The sign-off command and the KLayout DRC deck have not been run on this layout, and
the drop rests on a 20% activity estimate (see the record on static IR drop).
