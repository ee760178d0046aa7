source flow/setup.tcl
load_stage $::env(IR_STAGE)
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# POWER AT FULL LOAD
# Full load keeps every lane and the energy path busy. Without the workload's activity the
# cells are taken to toggle on 20% of the cycles, inputs too, with the clocks as the tree
# propagates them.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power -corner slow > $reports/ir_power.txt
report_power -corner slow -highest_power_instances 20 -instances [get_cells *] >> $reports/ir_power.txt

# SRAMS
# The SRAM views carry no power, so each takes the specification's figure.
set sram_power {fakeram_256x128 1.5e-3 fakeram_256x64 0.8e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master] -corner slow
    }
}

# DROP
# The block is fed at its M9 straps, which are its supply pins.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -fed_at_ports \
        -voltage_file $reports/ir_$net.csv -error_file $reports/ir_${net}_errors.txt
}
