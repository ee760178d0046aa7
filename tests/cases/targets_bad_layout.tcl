# Spoils a placed design for flow/check_targets.tcl: a sample bank turned MX, two stream
# pins swapped against the backbone order and one chain cut short.
source flow/setup.tcl
read_db $flow_dir/3_3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_sample_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}

set dbu [$block getDefUnits]
proc centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set first [centre {smp_data[0]}]
set second [centre {smp_data[1]}]
place_pin -pin_name {smp_data[0]} -layer M5 -location [list [expr {[lindex $second 0] + 0.048}] 0.1] -pin_size {0.024 0.2}
place_pin -pin_name {smp_data[1]} -layer M5 -location $first -pin_size {0.024 0.2}

set flop [[[$block findBTerm {scan_in[3]}] getNet] getITerms]
[lindex $flop 0] disconnect

write_db $flow_dir/targets_bad.odb
