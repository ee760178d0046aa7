Runs
====

Each row is one run of the flow on the full design (``LANES`` = 16). Slacks are at SS with
5% derates and the setup uncertainty of 30 ps, on estimated wires after detailed placement,
with ideal clocks. The records below the table give the reports and the decisions.

======================  ==========  =======  =========  ===========  ========  =====  ==================
Run                     Stage       WNS ps   TNS ps     Hold WNS ps  Overflow  DRC    Cell area um2
======================  ==========  =======  =========  ===========  ========  =====  ==================
first_synthesis         synthesis   -272     n/a        n/a          n/a       n/a    12,342 (82,183 cells)
first_placement         placement   -115.2   -5,750.9   -4.0         n/a       n/a    13,441 at floorplan
======================  ==========  =======  =========  ===========  ========  =====  ==================

Records
-------

- ``first_placement.rst``: cell count, floorplan and placed timing of the first full RTL,
  and the RTL paths that miss the clock.
- ``sram_clock_pins.rst``: why the SRAM clock pins stay on their gates through clock tree
  synthesis.
- ``target_check.rst``: the floorplan and scan target check failing on a spoiled layout.
