SLVT share and gated flops
==========================

``make check-cells`` runs ``checks/cells.tcl`` on the flow's latest database (or ``CHECK_DB``).
It counts SLVT cells among the logic cells, leaving taps, fill and decap out, and walks up
from each flop's clock pin through buffers and inverters to the first clock gate or port.

On the placed database of the flow's scan scripts at commit ``2626737`` it passes:

::

    cells: 85183 logic cells, 4903 SLVT, 5.76%
    cells: 17978 flops, 17669 behind a clock gate, 98.28%
    cells: clock from port: 309 flops
    cells: PASS

``tests/cases/cells_bad_netlist.tcl`` turns every second RVT logic cell into its SLVT twin and
puts the flops of the sample window and the lanes on the clock port. The check then fails on
both targets:

::

    cells: 85183 logic cells, 39117 SLVT, 45.92%
    cells: FAIL SLVT share 45.92% is over 32%
    cells: 17978 flops, 10094 behind a clock gate, 56.15%
    cells: FAIL only 56.15% of flops behind a clock gate
    cells: 2 failures

The placed database has no clock tree yet, so the walk from a flop meets its gate directly.
On the final database it passes through the tree's buffers and inverters.
