Hold cells by class
===================

The layout of RTL ``bbb8141`` (rebuilt at commit ``48cb53a`` and equal to the ``regs_gating`` row) carried
8,143 hold cells, about a tenth of its 90,755 cells, for a hold slack that ended at 11.0 ps in the flow and
10.5 ps in sign-off. ``flow/report_hold_cells.tcl`` (``make finish`` writes ``reports/hold_cells.txt``) sorts
every hold cell of the final database by the paths that its chain of hold cells serves. The loads at the end
of the chain decide first (scan input, scan enable, SRAM input, output port). For a functional load, the
start of its worst hold path at FF decides (input port, SRAM output, or a register behind the same leaf clock
gate as the load or behind another one).

Classes
-------

=============================  ==============  ==============
Class                          ``48cb53a``     ``1de4321``
=============================  ==============  ==============
scan shift, across gates       5,608           643
scan shift, within one gate    7               19
scan enable                    0               2
SRAM inputs                    1,080           888
functional, across gates       1,184           1,787
input ports                    264             179
SRAM outputs, crossings        0               0
total                          8,143           3,518
=============================  ==============  ==============

No functional hold cell served two registers behind the same gate, and none served a crossing, whose hold
checks are false paths.

Causes and fixes
----------------

- **Scan shift.** The chains were stitched in 10 um bands regardless of clock gates, so nearly every shift
  path crossed between two of the 1,779 gate branches, whose registers arrive up to 27 ps apart at FF. A
  shift path within one branch has 11 ps of natural hold slack (25 ps clock-to-output, 6 ps hold time, 8 ps
  uncertainty), which the old margin of 10 ps just covered. The chains now take the flops of each gate in
  one run, and the gates in order of their centres, so only about 1,750 shift paths cross between branches.
  Chain lengths are unchanged (1,059 to 1,060 core flops, and 94 ``hclk`` flops).
- **Repair margin.** Hold was repaired to 10 ps over the uncertainty at the tree, at global route and in
  the post-route ECO. Sign-off read hold 0.5 ps below the flow's final report on the same layout
  (``signoff_bbb8141``). A top that times the block flat can read its hold a few ps worse than the block
  alone, so the block keeps 6 ps at every stage.
- **Context store.** Its write data comes from the staging registers, which sit behind two levels of gates
  and were clocked about 40 ps (FF) before the store's SRAM. With the SRAM's 50 ps of input hold this took
  476 hold cells. Its read data had 482 ps of setup slack at SS and its write inputs 101 ps. The store's gate
  now hangs two buffers higher in the tree, and 147 hold cells remain there.
- **Tree skew.** The tree is balanced to 15 ps instead of 30. Registers at FF now arrive within 24 ps (was
  27.5), and the functional class is not smaller for it. That class comes from gates at different depths:
  the register block's parent gates (``bbb8141``) put two gates between the root and its registers. It and
  the other eight SRAMs (741 cells, against 35 to 50 ps of read setup slack) are not mended further.
- **Input ports.** The port budgets' minimum input delay of zero at the mean clock arrival needs these.

Figures
-------

Flow figures are from the final report of each layout, power from ``make check-power`` (SS, extracted
wires, standard cells) and cells from ``make check-cells``.

====================================  ==============  ==============
Figure                                ``48cb53a``     ``1de4321``
====================================  ==============  ==============
Hold cells: tree, global route, ECO   4,648, 1,758,   1,935, 1,258,
                                      1,737           323
Cells, taps included, fill left out   90,755          85,351
Cell area, um2                        13,637.4        13,163.8
Setup WNS at SS, ps                   20.6            32.6
Hold WNS at FF, ps                    11.0            10.0
Power at full load, mW                17.512          16.749
Power at idle, mW (share)             2.160 (12.3%)   2.054 (12.3%)
Power at quarter duty, mW (share)     6.133 (35.0%)   5.828 (34.8%)
SLVT share                            4.08%           3.77%
====================================  ==============  ==============

The fixed layouts of both columns have the outline of the freeze. Two runs between them, one with each
change apart, were read and dropped: delaying the context store's SRAM clock through four buffers (which
doubled its hold cells to 1,034, since a later capture clock tightens hold) and the two chain and margin
changes alone (3,725 hold cells, setup +26.1 ps).

``signoff run signoff/rake.toml -j 2 --only slack,electrical,corners,macros,structure,crossings`` on the
layout of ``1de4321`` passed all six: setup +35.7 ps at SS and hold +9.7 ps at FF, both modes. The
clean sign-off run has its own record.

Release layout
--------------

The RTL change ``c4f73ad`` came after these runs and changed the netlist. The release layout of the clean
run at ``c6d903f`` has 3,901 hold cells: 705 on scan shift paths, 683 at SRAM inputs (178 of them at the
context store), 2,096 on functional paths, 416 at input ports and one on ``scan_en``. Its hold slack in
sign-off is +8.6 ps at FF, at the input ``hwdata[28]``, and +11.9 ps on the worst register-to-register
path at FF (runs record ``signoff_c6d903f``).
