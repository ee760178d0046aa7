# Scan shift mode at the test clock. Times in ps, loads in fF.

# CLOCKS

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The core reset synchronizer is bypassed under test, so rst_n reaches the core flops directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays are derated twice as much.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
# The SRAMs have a typical view only, so their own delays are derated twice as much.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
# scan_en is left free here, so shift and capture are both timed at the test clock and the
# clock gates' test pins stay visible to the timer.
set core [at_mean_arrival clk]
set core_inputs [get_ports {smp_valid smp_data[*] sym_ready rpt_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {smp_ready sym_valid sym_data[*] rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
# The last chain holds the hclk flops alone.
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CORE RESET
# rst_n is asynchronous, so it is bounded rather than timed to a clock edge, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4000
# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The AHB request enters clk through a two-flop synchronizer with its address and data held,
# so hclk-to-clk paths are bounded instead of timed between unrelated edges. The bound is one
# test clock period, as the functional bound is one core period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 10000
# The AHB request enters clk through a two-flop synchronizer with its address and data held,
# so no hold check applies between the domains.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge with its held read data, and the core reset-state flag, enter hclk through
# two-flop synchronizers, so clk-to-hclk paths are bounded instead. The bound is one test clock
# period, because scan_en, which arrives 4000 ps after clk, also reaches every hclk flop.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 10000
# The acknowledge with its held read data, and the core reset-state flag, enter hclk through
# two-flop synchronizers, so no hold check applies between the domains.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
