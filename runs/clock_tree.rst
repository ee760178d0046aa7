Clock tree on the full design
=============================

The tree was built on the placement of the full RTL at ``LANES`` = 16, made at commit
``20bd7ef`` from the working tree of that time (the scheduler, stores and top were committed
later, in ``eb2cd0e``). Placed timing was -89.2 ps at SS, all of it in RTL paths.

Plan
----

The plan stands at the head of ``flow/cts.tcl``. ``clk`` enters on the west edge, 50 um
above the south-west corner, and feeds four kinds of sink: the unit gate ``u_gate_array``
with the lanes, window, code generator and energy pipes two or three gates below it, the
gates of the register block and scheduler, the nine SRAM gates, and about 300 free
registers. Every branch is balanced to 30 ps, so the port registers sit within the tree's
skew of the mean arrival that the port budgets count from. Buffers are LVT, clock wires are
estimated on M5 and the trunk is routed on M5 to M7 with double spacing (width stays at the
minimum, since M4 and M5 allow only the widths of their width tables).

The flow was split into the tree (``4_1_tree``) and the repair behind it (``4_cts``), which
reads the constraints afresh with ``clock_tree_built`` set and times both modes at SS and FF.

Scan shift mode
---------------

Repair had only seen the functional mode. Timed in shift mode, the first tree showed:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ahb_bridge.u_core_sync.stage1[1]$_SDFF_PP0_ (clocked by hclk)
    4000.0 4017.6 v input external delay
           4773.3   data arrival time
    4000.0 4000.0   max_delay
          -874.1   slack (VIOLATED)

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reset_sync.stage1$_DFF_P_
          -80.7   slack (VIOLATED)   (hold, shift at SS; 13 ends fail at FF, down to -60.2)

The first is a constraint fault. ``scan_en`` is timed from ``clk`` with 40% of the period
outside, and it also reaches every ``hclk`` flop, where the crossing bound of 4000 ps took in
that input delay. The shift constraints now bound the crossings to one test clock period, as
the functional ones bound them to one core period. The second needs hold cells on the port
path, which the repair now places because the shift scenes are loaded beside the functional
ones.

Larger clock gates
------------------

The tree reaches the unit gate about 340 ps before the registers below it, and clock gate
enables lose that time. We let the tree and repair size the design's gates up to ICGx4,
to shorten the branches below them. They took 907 gates to ICGx4 and 924 to ICGx2 or ICGx3,
but the tree came out later and the unit gate no later relative to the registers:

=====================================  ============  ============
Figure, SS                             ICGx1 only    ICGx1 to x4
=====================================  ============  ============
Register latency ps                    458 to 484    478 to 498
Unit gate ahead of the last register   356 ps        335 ps
Setup WNS ps                           -104.9        -109.6
=====================================  ============  ============

The gates stay ICGx1.

Results
-------

Slack after the repair, on estimated wires (``reports/4_cts_summary.txt``):

===============  ============  =============  ===========  ==========
Scene            Setup WNS ps  Setup TNS ps   Hold WNS ps  Hold TNS ps
===============  ============  =============  ===========  ==========
func, SS         -104.9        -8,180.9       11.6         0
func, FF         229.3         0              1.1          0
shift, SS        3,100.1       0              11.6         0
shift, FF        3,528.9       0              1.1          0
===============  ============  =============  ===========  ==========

======================================  =====================  =====================
Clock figure                            SS                     FF
======================================  =====================  =====================
clk register arrivals ps                446 to 474, mean 456   256 to 289, mean 271
Port registers from the mean (564)      11.4 ps                12.7 ps
SRAM clock pins from the mean           -0.3 to +18.0 ps       -1.8 to +12.8 ps
Unit gate ahead of the mean             331 ps                 190 ps
hclk register arrivals ps               193 to 196             112 to 116
======================================  =====================  =====================

Hold repair added 3,692 cells at FF, most of them on the chains' QN-to-SI paths, which the
kit's scan flops time in functional mode too. The margin of 10 ps was reached at SS but not
at FF, where the worst hold slack is 1.1 ps. SLVT stood at 9.4% of 96,219 cells, and
utilization at 58.2%.

The one clock gate enable that misses is ``u_scheduler.u_gate_ready`` (-104.9 ps), whose
enable comes through 33 levels of the ready-bit update from ``last_pick``, against a gate
clocked 158 ps before the register that launches it. That path and the other misses are RTL
paths, for the RTL's own timing work. The setup misses, the hold margin at FF and the SRAM
arrivals were judged on estimated wires only.

After the RTL's timing fixes
----------------------------

The same tree on RTL commit ``c9b41bc`` (71,598 cells from synthesis) met setup at SS, with
23.1 ps of skew by the tree's own report and latencies of 488 to 511 ps:

===============  ============  ===========
Scene            Setup WNS ps  Hold WNS ps
===============  ============  ===========
func, SS         7.1           18.9
func, FF         241.1         10.0
shift, SS        3,028.5       18.9
shift, FF        3,476.6       10.0
===============  ============  ===========

The hold margin of 10 ps was reached at every corner, with 5,931 hold cells. The port
registers lie within 9.3 ps (SS) and 14.0 ps (FF) of the mean arrival, and the unit gate is
clocked 317 ps ahead of it at SS. No clock gate enable misses.
