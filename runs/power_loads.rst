Standard-cell power at three loads
==================================

``make check-power`` simulates the final netlist in Verilator with the kit's cell models and
the SRAM models of ``tb/models``, the registers and clock gates excepted, which come from
``checks/power_cells.v``. It runs under a small wrapper (``checks/power_bench.sv``) that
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

Cause of the failed runs
------------------------

The kit's register cells are built on user-defined primitive tables (``altos_dff`` in the flops,
``altos_latch`` in the clock gate). Verilator turns each table into code that sets the cell's
output with a blocking assignment at the clock edge, so the flops of one clock update one
after another, and a flop evaluated after its driver takes the driver's new value. A test of
two kit scan flops on one clock, the second sampling the first while the first toggles, shows
it. The second flop (``f3``) should trail the first (``q1``) by one edge:

::

    kit's models            cyc 1 q1=1 f3=1    cyc 2 q1=0 f3=0    cyc 3 q1=1 f3=1
    checks/power_cells.v    cyc 1 q1=1 f3=0    cyc 2 q1=0 f3=1    cyc 3 q1=1 f3=0

In the same test a flop behind the kit's clock gate sampled correctly, with the kit's gate and
with ours alike, so the clock gate's latch was not the fault that the second run suspected.
The idle run passed with the kit's models all the same. Which flops Verilator happened to
order correctly there was not traced.

``checks/power_cells.v`` now models the scan flop (``SDFHx1`` to ``SDFHx4``), the plain flop
(``DFFHQNx1`` to ``DFFHQNx3``) and the clock gate (``ICGx1``) at all three threshold voltages,
with nonblocking assignments and a latch that is open while ``CLK`` is low. The file comes
ahead of the kit's models, and Verilator keeps the first module of each name. The build stops
when the netlist holds a register, latch or clock gate cell that the file does not model. On a
copy of the netlist with one scan flop changed to a falling-edge flop
(``tests/cases/power_bad_netlist.tcl``) it printed:

::

    power: FAIL no model in checks/power_cells.v for DFFLQNx1_ASAP7_75t_R

The model now builds in 11 minutes on four threads and simulates 2.0 to 2.7 us of core time a
second untraced and 0.38 to 0.81 us traced, where the kit's tables gave about 44 ns. In one build
the testbench was edited while Verilator ran, and make then took the model as newer than its
sources. The model now takes the time at which its build began.

Third run
---------

The final database of the flow at 02:15 (12 lanes, after the post-route ECO), copied with its
SPEF and checked at commit ``7977853``:

::

    make check-power CHECK_DIR=build/power2 CHECK_DB=build/power2/final/6_final.odb

    power: idle run passed, window 111.4 to 6412.9 ns
    power: quarter run passed, window 6677.6 to 13518.5 ns
    power: workload run passed, window 6935.4 to 21330.5 ns
    power: parasitics from build/power2/final/6_final.spef
    power: workload   33.589 mW total,  13.826 mW macros,   19.763 mW standard cells, activity on 100.0% of pins
    power: idle        5.204 mW total,   1.171 mW macros,    4.033 mW standard cells, activity on 100.0% of pins
    power: quarter    13.322 mW total,   5.242 mW macros,    8.080 mW standard cells, activity on 100.0% of pins
    power: idle     20.4% of full load, limit 15%, MISSED
    power: quarter  40.9% of full load, limit 40%, MISSED
    power: FAIL (see build/power2/power/power.log)

===========  =================  =======  ===================================  =================  ===========
Run          Window ns          Cycles   Testbench                            Standard cells mW  Of workload
===========  =================  =======  ===================================  =================  ===========
workload     6935.4 to 21330.5  14,151   passed, 45.05 correlations a cycle   19.763             100%
idle         111.4 to 6412.9    6,195    passed                               4.033              20.4%
quarter      6677.6 to 13518.5  6,725    passed, 1,344 symbols                8.080              40.9%
===========  =================  =======  ===================================  =================  ===========

The quarter run agrees with the four-state simulator, run on the same netlist with the kit's
models: 15,316 cycles, 1,344 symbols, no errors, a duty of 0.250 and a despread duty of 0.190
in both. Against the second run, which read the database of 01:32 (before the port buffers and
the post-route ECO):

==========================  ===================  ======================
Gate-level model            Second run           Third run
==========================  ===================  ======================
workload                    stopped after 42 us  passed, 23,559 cycles
quarter                     336 symbols, 409     1,344 symbols, no
                            errors               errors
idle, standard cells mW     3.875                4.033
ratios                      none                 20.4% and 40.9%
==========================  ===================  ======================

Both ratios miss the specification's limits, so the check now fails on a measurement. The
report's groups show where the standard-cell power goes. Leakage is counted in each group and
again, for all three, in its own row:

===================  ===========  =======  ==========
Group mW             Workload     Idle     Quarter
===================  ===========  =======  ==========
Clock network        9.088        2.880    4.588
Sequential           5.415        0.420    1.665
Combinational        5.260        0.733    1.827
Leakage              0.619        0.754    0.669
===================  ===========  =======  ==========

At idle the clock network (tree buffers and clock gates) takes 2.880 mW, which is 14.6% of full
load by itself, and the leakage of all standard cells 0.754 mW (3.8%). No change to the design was tried here. Macro power comes from the
SRAMs' abstract Liberty and is an estimate, but it is left out of both ratios.

Ratio limits on a spoiled input
-------------------------------

With no full-load activity yet, the limits were first exercised on the idle run of the second
run, put in place of the workload's. On the third run ``tests/cases/power_bad_activity.tcl``
gave the workload's activity to all three loads, each with its own passing log. Both times the
check printed:

::

    power: idle     100.0% of full load, limit 15%, MISSED
    power: FAIL idle standard-cell power is 100.0% of full load, over 15%
    power: quarter  100.0% of full load, limit 40%, MISSED
    power: FAIL quarter standard-cell power is 100.0% of full load, over 40%
    power: 2 failures

The four-state simulator writes SAIF of its own (``--activity``), by net rather than by cell
pin. Whether the layout tool's reader annotates pins from it was not tried.

After the register block's parent gates
---------------------------------------

RTL commit ``bbb8141`` puts the register block's 660 clock gates behind three parent gates
(``regs_gating.rst``). The flow ran from synthesis to the final report on that commit into its own
folder (flow scripts as at that commit, with the SRAM grid change ``7977853``), and ``make checks``
ran on that database with its SPEF at SS:

::

    power: workload   31.310 mW total,  13.797 mW macros,   17.512 mW standard cells, activity on 100.0% of pins
    power: idle        3.331 mW total,   1.171 mW macros,    2.160 mW standard cells, activity on 100.0% of pins
    power: quarter    11.364 mW total,   5.231 mW macros,    6.133 mW standard cells, activity on 100.0% of pins
    power: idle     12.3% of full load, limit 15%, met
    power: quarter  35.0% of full load, limit 40%, met
    power: PASS

==============  ===========================  ===========================
Load            Frozen RTL ``5540b98`` mW     ``bbb8141`` mW
==============  ===========================  ===========================
Full load       19.763                        17.512
Idle            4.033 (20.4%)                 2.160 (12.3%)
Quarter duty    8.080 (40.9%)                 6.133 (35.0%)
==============  ===========================  ===========================

The testbench windows were the same in both runs. The other own checks passed on the same
database: 4.08% SLVT, 98.44% of flops behind a clock gate, every scan chain, and no unknown
control output.

Activity coverage and the power view
------------------------------------

The check is meant to fail a load whose activity covers under 95% of the pins. It took the count of
unannotated pins from the return value of ``with_output_to_variable``, which is empty, so the count
stayed at zero and every load read as covered in full. It now reads the report from the variable, and
fails a load when the report gives no count. With an idle SAIF that holds the design's scope and no
pins, on the layout of commit ``48cb53a``:

=========================  ===============================  ===============================
Idle activity, empty SAIF  Before                           After
=========================  ===============================  ===============================
coverage printed           100.0% of pins                   0.0% of 355,068 pins
failures                   1 (idle ratio 23.3%)             2 (coverage and idle ratio)
=========================  ===============================  ===============================

With the real activity every load still covers 100.0% of the pins: the layout tool's report gives
355,359 pins read from each SAIF and none unannotated.

The check now also writes ``rake_power.txt``, which ``make views`` copies into the views. On the layout
of commit ``48cb53a``:

::

    load      run             window ns             cycles testbench  cells mW  SRAMs mW  total mW   cells %
    workload  +test=workload  6935.4 to 21330.5      14151 passed       17.512    13.797    31.310     100.0
    idle      +test=idle      111.4 to 6412.9         6195 passed        2.160     1.171     3.331      12.3
    quarter   +test=quarter   6677.6 to 13518.5       6725 passed        6.133     5.231    11.364      35.0
    SRAMs at the specification's 1.5 mW a 256x128 and 0.8 mW a 256x64: 10.700 mW at every load

The figures equal those of the run on the layout of ``bbb8141`` above, whose RTL and flow are the same.
The SRAM column comes from the SRAMs' abstract Liberty, whose clock pin carries internal power, so the
macro power is included in the total, but it is an estimate.
