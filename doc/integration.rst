Integration notes
=================

Chukar-RAKE is delivered as one hard macro with its own clock tree, power grid and scan chains. These notes
give what the chip integration team needs to place, power, clock and time it. Figures name the run that gave
them in the runs record.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the merged layout, standard cells and SRAM abstracts as the kit gives them
   * - LEF
     - abstract for placement and routing at the top
   * - Liberty, SS, TT and FF
     - timing views, each written alone with its own corner
   * - netlist
     - the scan-inserted netlist of the final layout
   * - SPEF, per corner
     - parasitics of the final layout
   * - SDC, ``func`` and ``shift``
     - the block's constraints by mode

Placement and pins
------------------

The macro is a 3:2 rectangle. The 262 stream signals stand on the south edge in the demodulator backbone's
order (interface document, Pin order). The AHB-Lite signals, both clocks, both resets and the scan ports
stand on the west edge. Signals use M1 to M7 only, so the top can route over the macro on M8 and M9 where it
keeps clear of the block's straps.

Power
-----

The block has one supply net ``VDD`` and one ground net ``VSS``. Its M9 straps are its power pins, and the
top must feed every strap. The block's own static drop at full load stays under 1.5% of the supply
(runs record, static IR drop), so the top's grid and bumps may take at most the rest of the specification's
2.5% at the block's pins.

Clocks and resets
-----------------

* ``clk`` runs at 983.04 MHz and ``hclk`` at 250 MHz, asynchronous to each other. The block's clock tree adds
  about 430 ps of insertion delay on ``clk`` (runs record, clock tree). The port budgets count from the mean
  clock arrival at the block's registers, so the top balances its own clock to the block's pin with that
  latency in mind.
* ``rst_n`` is asynchronous and may be driven from any reset source. ``hresetn`` must be synchronous to
  ``hclk``, as AHB-Lite requires.
* Each reset acts alone. The outcomes of a reset during traffic are in the interface document.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, ps
   * - ``smp_*``
     - ``clk``
     - 410 both ways
   * - ``sym_*``
     - ``clk``
     - 410 both ways
   * - ``rpt_*``
     - ``clk``
     - 510 both ways
   * - ``h*``
     - ``hclk``
     - 2,000 both ways
   * - ``scan_*``
     - ``clk`` (chains 0 to 14), ``hclk`` (chain 15)
     - 40% of the period both ways

Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high and ``test_mode`` high. Chains 0 to 14 hold the
core's flip-flops, and chain 15 the fabric clock's. The chain lengths and order are written by the flow into
``build/flow/scan_chains.txt``. The SRAMs are not in the chains and have no built-in self-test.

Known limits
------------

* The SRAM timing views are typical only, so every path through an SRAM is an estimate, derated by 10% at
  every corner.
* The RTL supports ``LANES`` from 12 to 18. The sample window feeds search lanes up to 18, and 19 or 20 lanes
  would need a fifth window group.
