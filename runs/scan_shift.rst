Scan shift through every chain
==============================

``make check-scan`` shifts 200 random bits through each of the 16 chains of the scan-inserted
netlist in the simulator, from an unknown start, with ``scan_en`` and ``test_mode`` high and
both clocks at 100 MHz. Each bit must come out of ``scan_out`` exactly as many shifts later as
the chain list in ``scan_chains.txt`` has flops, inverted for a chain of odd length because
every flop passes its ``QN`` on. The first run was on a netlist written from the flow's placed
database, built with the scan scripts of commit ``2626737``:

::

    SCAN chain 0 length 1192: FAIL, 200 of 200 bits wrong (200 unknown), first at shift 1192
    SCAN chain 1 length 1192: 200 bits arrived after 1192 shifts
    SCAN chain 2 length 1192: FAIL, 200 of 200 bits wrong (200 unknown), first at shift 1192
    ...
    SCAN chain 15 length 94: FAIL, 200 of 200 bits wrong (200 unknown), first at shift 94
    SCAN FAIL

Every flop of chain 0 was still unknown at the end. Its first flop is clocked by a clock gate
that synthesis inferred, whose test enable is tied low:

::

    ICGx1_ASAP7_75t_R \clockgate$_1006  (.ENA(net7710),
        .GCLK(_020727_),
        .SE(net9815),
        .CLK(_019397_));
    TIELOx1_ASAP7_75t_L \clockgate$_1006_9815  (.L(net9815));

Of the 1,981 clock gates, the 1,130 inferred ones all have ``SE`` on a tie cell, and 6,477 of
the 17,978 flops sit directly behind them. ``scan_en`` opens only the gates of the RTL's clock
gate wrapper, so these flops hold their state while the chains shift. Only chain 1 shifted
correctly. The fix belongs in the scan swap after the floorplan, which must connect the
test enable of every clock gate to ``scan_en``.

To see that the bench itself shifts correctly, a copy of the same netlist with those 1,130
pins moved from their tie cells to ``scan_en`` was run, and then that copy spoiled by
``tests/cases/scan_bad_netlist.tcl``, which feeds the eleventh flop of chain 3 from the scan
input of the tenth:

===============================================  ============  =============================
Netlist                                          Chains pass   Chain 3
===============================================  ============  =============================
placed database, as the flow wrote it            1 of 16       200 of 200 bits unknown
gate test enables on ``scan_en``                 16 of 16      200 bits after 1193 shifts
the same, chain 3 one flop short                 15 of 16      88 of 200 bits wrong
===============================================  ============  =============================

Commit ``3161354`` moved the test enable of every inferred gate from its tie cell to
``scan_en`` in the scan swap. On the final database of the next flow run (1,975 clock gates,
none with a tied ``SE``) the check passes, and the spoiled copy of that netlist fails:

===============================================  ============  =============================
Final database, scan swap of ``3161354``         Chains pass   Chain 3
===============================================  ============  =============================
as the flow wrote it                             16 of 16      200 bits after 1201 shifts
chain 3 one flop short                           15 of 16      89 of 200 bits wrong
===============================================  ============  =============================

Capture and the order of the flops within a chain are not checked here.
