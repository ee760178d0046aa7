First placement of the full RTL
===============================

The flow ran from synthesis to detailed placement on the working tree after commit
``151d640`` (the RTL of all units, ``LANES`` = 16). ``make place ci-flow`` passed its checks:
no unconstrained endpoint in either mode, no constraint that matches nothing, the SRAMs legal
and every supply pin on the grid, and the floorplan and scan targets.

Size
----

The first synthesis of the full RTL gave 82,183 cells with 18,275 registers; a later one of the
same units gave 78,696 cells with 18,227 registers. That is about 60% over the planned 50,000
cells, and inside the specification's ceiling. Synthesis missed the clock by 272 ps by its own
estimate.

=================================  ==========================
Figure                             Value
=================================  ==========================
Cells after synthesis              78,696 (18,227 flops)
Cell area with scan flops          13,440.9 um2
SRAM area                          9,831.4 um2
Die                                262.44 x 174.96 um (3:2)
Utilization at the floorplan       52.84%
Utilization after placement        54.19%
SLVT share after placement         8.3%
Scan chains                        15 of 1,208 to 1,209 clk flops, one of 94 hclk flops
=================================  ==========================

Placed timing
-------------

At SS the core clock misses by 115.2 ps (TNS -5,750.9 ps over 20 endpoints), against the
target of -51 ps. hclk meets with 1,512 ps to spare, and both crossings meet their 1 ns bound
with over 750 ps. The misses are logic depth in the RTL, not wires or placement:

====================================================================  ======================================  ======  =======
Startpoint                                                            Endpoint                                Levels  Slack ps
====================================================================  ======================================  ======  =======
u_regs.gen_profile[1].gen_lane[1].gen_used.lane_setting[15]           u_scheduler.finger_log2[1][0..2]        37      -115.2
u_regs.gen_profile[2].gen_lane[0].gen_used.lane_setting[15]           u_scheduler.finger_log2[2][0..2]        35      -100.2
u_scheduler.pick_ctx[6]                                               u_scheduler.c1_length[8]                32      -82.9
gen_lane[11].u_lane.samples[40]                                       gen_lane[11].u_lane.partial_i[10]       19      -80.4
====================================================================  ======================================  ======  =======

- ``finger_log2`` is worked out in one cycle from the lane settings of a profile, through
  a search over the lanes for the longest spreading factor. Profiles change only while no
  context is enabled, so the value can be registered in ``regs`` at the profile write or
  one cycle later in the scheduler.
- ``c1_length`` takes the picked context's settings through the visit-length arithmetic in
  the same cycle as the pick. A register on the picked context's settings, inside the five
  cycles of a switch, removes it.
- In every lane ``partial_i[10]`` and ``partial_q[10]`` sum the four despread chips through
  a ripple of full adders behind the sample select. A carry-save form, or the select moved a
  cycle earlier, shortens it.

The early sign-off check of the placed DEF (``signoff run --early``) passed sdc,
constrained, exceptions and taps in both modes, in 532 s. It ran in a copy of the tree with
a provisional design description naming ``constraints/func.sdc`` as the main mode's file,
since the repository had none yet.

No setting of the flow was changed for these paths. The clock tree, routing and GDS stages
run on this database too but were not judged here.
