Unknown control outputs after reset
===================================

``make check-xprop`` runs the RTL in the four-state simulator from power-up, with every
register and every input unknown until the resets are asserted. Both resets are then held
for six ``hclk`` cycles and released, and the host reads ``ID`` and ``STATUS``, writes a lane
of profile 0 and the word and table entry of context 3, enables the context for 300 ``hclk``
cycles while samples arrive at random and the output streams stall at random, and clears it.
From the fourth edge of each clock with its reset low, ``smp_ready``, ``sym_valid``,
``rpt_valid`` and ``scan_out`` are checked at every ``clk`` edge, and ``hreadyout`` and
``hresp`` at every ``hclk`` edge.

On the RTL of the working tree after commit ``f4ad011`` it passes:

::

    XPROP read 0x0000: 52410110 OKAY
    XPROP read 0x0008: 00000001 OKAY
    XPROP 2192 core cycles, 370 samples taken, 15 of 15 accesses answered
    XPROP PASS

``tests/cases/xprop_bad_rtl.tcl`` copies the RTL and removes the reset of ``sym_valid`` in
``symbol_out.v``. The check then fails from the fourth edge of the core reset on:

::

    XPROP unknown sym_valid = x at 23.923 ns
    XPROP unknown sym_valid = x at 24.941 ns
    ...
    XPROP FAIL

Only the listed outputs are judged. Data outputs (``sym_data``, ``rpt_data``, ``hrdata``) may
carry unknown bits while their valid or ready signal is low, and are left to the testbench.
