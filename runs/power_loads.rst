Standard-cell power at three loads
==================================

``make check-power`` simulates the final netlist in Verilator with the kit's cell models and
the SRAM models of ``tb/models``, under a small wrapper (``checks/power_bench.sv``) that
instantiates the testbench and traces the design's pins to SAIF. Each of the runs
``workload``, ``idle`` and ``quarter`` goes twice: the first finds the window that the
testbench prints as ``FIGURE`` lines, and the second traces that window alone, because the
simulator's SAIF writer ignores ``$dumpoff``. The layout tool then reads the database at SS
with the flow's SPEF, reads each SAIF and reports power. Standard-cell power is the total less
the macros, and the check fails when idle is over 15% or quarter duty over 40% of full load,
when a run prints no window, when the testbench fails a run, or when the activity covers
under 95% of the pins.

First run
---------

The final database of the flow at 23:59 (16 lanes), with the testbench as it stood after
commit ``08c99e6``.
Building the gate-level model took 21 minutes on four threads, and the netlist simulates at
about 44 ns of core time a second.

::

    power: parasitics from build/checks/final/6_final.spef
    power: FAIL no activity file build/checks/power/workload.saif
    power: idle        5.038 mW total,   1.171 mW macros,    3.867 mW standard cells, activity on 100.0% of pins
    power: FAIL the testbench failed the quarter run, so its activity may not be that load
    power: quarter     5.488 mW total,   1.485 mW macros,    4.003 mW standard cells, activity on 100.0% of pins
    power: FAIL no full-load power to compare with
    power: 3 failures

===========  ===========  ==============================================  =================
Run          Window ns    Testbench                                       Standard cells mW
===========  ===========  ==============================================  =================
workload     none         still running after 18 minutes, stopped          none
idle         111 to 6413  passed                                          3.867
quarter      6806 to      failed, no finger ran (``quarter_duty 0.000``)  4.003
             13647
===========  ===========  ==============================================  =================

The testbench had moved on since that netlist was synthesized, and on it the quarter run
armed 16 fingers that never ran, while the workload run had simulated about 48 us, more than
the whole run takes on the RTL, when it was stopped. Neither ratio could be formed, so the
check failed, which is its intended answer when a load cannot be measured.

Second run
----------

The final database of the flow at 01:32 (12 lanes), with the testbench of the working tree at
01:33, as part of ``make checks``:

::

    power: idle run passed, window 111.4 to 6412.9 ns
    power: quarter run failed, window 6677.6 to 13518.5 ns
    power: FAIL workload run printed no load_start_ns and load_end_ns
    power: idle        5.046 mW total,   1.171 mW macros,    3.875 mW standard cells, activity on 100.0% of pins
    power: FAIL the testbench failed the quarter run, so its activity may not be that load
    power: quarter     5.647 mW total,   1.617 mW macros,    4.029 mW standard cells, activity on 100.0% of pins
    power: FAIL no full-load power to compare with

The workload run was stopped after 14 minutes, about 42 us of core time, where the RTL run
ends at 23.6 us. The quarter run gave 336 symbols, 409 of them checked wrong (values near
saturation, such as ``observed I -3 Q 32763``). The same netlist, simulated in the four-state
simulator with the same cell models, passes the quarter run:

==================================  ============  ===============  ======
Quarter run                         Symbols       Errors           Result
==================================  ============  ===============  ======
RTL, Verilator                      1,344         0                pass
final netlist, four-state           1,344         0                pass
final netlist, Verilator            336           409              fail
==================================  ============  ===============  ======

So the fault lies in the two-state gate-level model, not in the netlist. A likely cause is the
latch inside the kit's clock gate cell, whose table Verilator evaluates with the enable of the
same clock edge. Until the activity comes from a simulation that passes the testbench, the
check gives no ratios and fails.

Ratio limits on a spoiled input
-------------------------------

With no full-load activity yet, the limits were exercised on the idle run of the second run.
Its SAIF and log were put in place of the workload's, and ``tests/cases/power_bad_activity.tcl``
then gave that activity to all three loads, each with the idle run's passing log:

::

    power: idle     100.0% of full load, limit 15%, MISSED
    power: FAIL idle standard-cell power is 100.0% of full load, over 15%
    power: quarter  100.0% of full load, limit 40%, MISSED
    power: FAIL quarter standard-cell power is 100.0% of full load, over 40%
    power: 2 failures

The four-state simulator writes SAIF of its own (``--activity``), by net rather than by cell
pin. Whether the layout tool's reader annotates pins from it was not tried.
