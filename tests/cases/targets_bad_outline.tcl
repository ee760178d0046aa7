# Spoils the floorplan for flow/check_targets.tcl: the die and core are widened by 27 um, so
# the outline is no longer 3:2 and the utilization falls below 53%.
source flow/setup.tcl
read_db $flow_dir/2_5_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 27 * $dbu}] [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 27 * $dbu}] [$core yMax]]

write_db $flow_dir/targets_bad_outline.odb
