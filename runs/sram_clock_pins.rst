SRAM clock pins through clock tree synthesis
============================================

Each SRAM is clocked through its own clock gate inside its wrapper. We tried taking the
SRAM clock pins off their nets before the tree was built and putting them back after it,
which serves SRAMs that hang straight on the clock. It was run on a development netlist
that used the project's wrappers around a synthetic datapath (not committed), at the flow
of commit ``3990b1c``.

With the pins off, each SRAM's gate drove nothing, so the gate's clock input got no buffered
branch. After reconnection the SRAMs were clocked late:

::

    1088.83 source latency u_energy_acc.g_bank[3].u_bank.u_macro/clk ^
    -219.46 target latency u_energy_acc.acc[4]$_DFF_P_/CLK ^
    worst slack max -205.21
    worst slack min -806.76

With the pins left on their gates, each gate is a sink of the register tree and the SRAM
follows it:

=====================  ==========  ==========
Figure                 Pins off    Pins on
=====================  ==========  ==========
Setup WNS ps           -205.2      3.2
Hold WNS ps            -806.8      4.8
TNS ps                 -124,493    0
=====================  ==========  ==========

``flow/cts.tcl`` keeps the pins on their gates. The spread of SRAM arrivals about the
register tree on the full design is still to be measured.
