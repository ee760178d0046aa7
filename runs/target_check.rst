Floorplan and scan target check on a spoiled layout
===================================================

``flow/check_targets.tcl`` holds the floorplan and the placed design to the floorplan and
scan targets. To see it fail, ``tests/cases/targets_bad_layout.tcl`` took the placed
database of the first full placement (working tree after commit ``151d640``), turned the
first sample bank to MX, swapped ``smp_data[0]`` and ``smp_data[1]`` on the south edge and
cut the first flop of chain 3 off ``scan_in[3]``:

::

    targets: FAIL u_sample_buffer.u_bank_0.u_macro stands MX
    targets: FAIL smp_data[1] breaks the backbone order
    targets: FAIL chain 3 ends at '', not scan_out[3]
    targets: FAIL 17018 of 18227 scan flops are on chains
    Error: check_targets.tcl, 168 4484 target checks failed

The flipped bank also moved over placed cells, which gave 4,480 keep-out failures. The
check exits with an error, so ``make ci-flow`` stops. On the unspoiled database it passes
with 52.84% utilization at the floorplan and 54.19% after placement.

Fixed outline
-------------

Since the outline was fixed at the RTL freeze, the floorplan takes the die of 251.91 x 167.94 um and the
core 2.16 um inside it, and the check holds the floorplan's utilization to within one point of 53%. To see
that part fail, ``tests/cases/targets_bad_outline.tcl`` took the floorplan database of the layout of commit
``48cb53a`` and widened the die and the core by 27 um. The check, run on it with ``CHECK_FLOORPLAN=1``,
printed:

::

    targets: FAIL utilization 47.83%, not 53%
    targets: FAIL die is 1.6608:1, not 3:2
    Error: check_targets.tcl, 169 2 target checks failed

On the unspoiled floorplan of the same layout it passes.
