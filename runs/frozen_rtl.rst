Layout of the frozen RTL
========================

The whole flow ran once more on the frozen RTL (commit ``5540b98``, ``LANES`` = 12) at flow commit
``7977853``, from synthesis to GDS and the hand-off views, with 8 threads. It took about
nine minutes. The sign-off command then ran whole on that layout with 4 jobs
(``signoff run signoff/rake.toml -j 4 --out build/signoff/rake --record``), but did not finish (see
below).

Flow
----

=====================================  =================================
Figure                                 Value
=====================================  =================================
Cells after synthesis                  67,072 (15,987 registers)
Die                                    251.91 x 167.94 um (3:2)
Utilization at the floorplan           53.05%
Port buffers                           188 inputs, 147 outputs
Hold cells: tree, global route, ECO    5,233, 1,662, 1,737
Gcell edges over adjusted capacity     34, none over the real one
Router faults, antenna faults          0, 0 (routing and ECO)
SLVT share                             5.2% of 82,220 cells
Cell area with taps, um2               13,611
Static IR drop at full load            1.44% (VDD), 1.06% (VSS)
=====================================  =================================

Slack on extracted wires in the flow's own timer, before and after the post-route ECO:

===============  ======================  ======================
Scene            Routed, setup / hold    After ECO, setup / hold
===============  ======================  ======================
func, SS         39.5 / 20.7             38.9 / 33.0
func, FF         242.9 / 7.5             242.7 / 13.3
shift, SS        3,217.8 / 20.7          3,217.0 / 33.0
shift, FF        3,563.3 / 7.5           3,562.9 / 13.3
===============  ======================  ======================

The port registers of ``clk`` lie within 13.5 ps (SS) and 9.7 ps (FF) of the mean arrival, and those
of ``hclk`` within 5.4 ps.

Before the run, the M6 pads of the SRAM grid's via stacks (1.54 um tall, against the deck's 0.64 um)
were cut to two rows of cuts, and the flow's KLayout deck was run on three 28 um windows of the new
GDS (the middle of the sample banks, the hypothesis banks, the west pins). Inside them it found only
markers of rules that stock blocks break too.

Sign-off
--------

The run stopped after 56 minutes, when the register block's change after the freeze (commit
``bbb8141``) came in and the flow and the sign-off were started again on it. By then these items had
ended:

::

    PASS  lock, placement, size, design, structure, grid, lvs, equiv, crossings, macros, parasitics,
          corners, power, coverage
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 192 of 15997 registers' next states differ from the RTL:
            u_regs.core_rdata[0], u_regs.core_rdata[10], ... and 187 more

The electrical item that failed on the 16-lane layout (54 ports without a buffer) passes. The 192
registers that differ are ``core_rdata``, ``snapshot_n`` and ``hyp_snapshot_n`` of the register block,
which commit ``bbb8141`` changed while the run went on. The check read that RTL against the netlist of
``5540b98``, so its failure says nothing about this layout. drc, clocks, sdc, constrained, exceptions,
ir, routing, gatesim, mutants and record had not ended, so no verdict of this layout was recorded.
