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
