Port buffers and the post-route ECO
===================================

The first sign-off run of a routed layout (``LANES`` = 16, the flow before commit ``df9ac90``)
passed every timing, layout and deck check that had finished, but failed one electrical item:

::

    FAIL  electrical   12 of 13 items passed, 1761 s
            fail port_buffers: 54 ports meet logic with no buffer or pad between: haddr[0], haddr[10],
            haddr[11], haddr[12], haddr[13] and 49 more

The 54 ports were the AHB-Lite inputs that synthesis had taken straight into gates (``haddr``,
``hwdata``, ``hwrite``, ``hsel``, ``hready``, ``htrans[1]`` and two bits of ``hsize``), ``smp_valid``,
``sym_ready`` and ``rst_n``. Ports that met an inverter alone were not listed.

Port buffers
------------

Every switching port now gets a ``BUFx2_ASAP7_75t_R`` before global placement
(``flow/global_place.tcl``), so that placement, the tree and every repair see it. ``buffer_ports``
buffered 188 inputs and 147 outputs. It leaves out the clocks, the constant outputs and the inputs under
case analysis in the functional mode, so ``scan_en`` and ``test_mode`` get theirs by ``insert_buffer``.
The chains are stitched after global placement, and each now gets a buffer at its scan input as it
already had at its scan output (``flow/scan_stitch.tcl``).

On the final database of a run at 12 lanes (RTL commit ``5540b98``), every input and output net
holds its port, one driver and buffers or inverters alone. Repair had turned 41 of the sample inputs'
buffers into inverters, which the sign-off check accepts. The port registers stayed within 10.4 ps of
the mean clock arrival at SS and FF.

Post-route ECO
--------------

Extracted hold at FF had been 4.9 ps on the last routed layout, against the margin of 10 ps that the
tree and the global route hold on estimated wires. ``flow/eco.tcl`` now runs after detailed routing. It
reads the routed database with the SPEF that the timing report of ``5_route`` writes in a session of its
own, since extracting in the ECO's session would drop the router's patches from the database. It repairs
setup and then hold to 10 ps, places the new and resized cells with every other cell locked, takes the
wires off the nets of cells that are new or moved, and routes again.

=====================================  ==================  ==================
Figure, 12 lanes with port buffers     Routed (5_route)    After the ECO
=====================================  ==================  ==================
Setup WNS, func at SS, ps              29.0                28.9
Hold WNS, func and shift at FF, ps     8.6                 11.5
Hold WNS, func and shift at SS, ps     28.3                28.3
Setup TNS, every scene                 0                   0
Hold cells added                                           1,752
Nets routed again                                          3,501
Router faults, antenna faults          0, 0                0, 0
Cell area with taps, um2               13,515              13,655
=====================================  ==================  ==================

The ECO took under two minutes, 11 s of it in detailed routing. Only the flow's own timer has seen these figures. The
sign-off command has not been run on this layout.
