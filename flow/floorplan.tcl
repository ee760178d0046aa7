source flow/setup.tcl

read_verilog $flow_dir/1_synth.v
link_design rake
read_sdc $::env(SDC_FUNC)

# ID VERSION
# The version's tie cells stay, one a bit, so that a metal-only change can set the next version.
set_dont_touch [get_cells -hierarchical *u_version_tie*]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# AREA
# Flops count at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# DIE
# The outline was fixed at the RTL freeze: 3:2, with the core 2.16 um inside the die. It was
# sized for 53% of the core from the frozen netlist, flops at their scan twins' size, and now
# stays put, so each synthesis only prints the utilization that it gives.
set die_width 251.91
set die_height 167.94
set margin 2.16
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: core %.1f um2, utilization %.2f%%" $core_um2 \
    [expr {100 * ($cell_area + $macro_area) / $core_um2}]]

save_stage 2_1_floorplan
