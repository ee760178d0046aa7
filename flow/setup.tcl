# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Setup is repaired at SS and hold at FF; the SRAMs have one view for all corners. TT serves
# the hand-off views only.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_suffix {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set corner_files {}
foreach corner $corners {
    set suffix [dict get $corner_suffix $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        dict lappend corner_files $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            dict lappend corner_files $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$date.lib.gz
        }
    }
    dict lappend corner_files $corner $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
    foreach file [dict get $corner_files $corner] {
        read_liberty {*}$where $file
    }
}

# WIRES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
# Clock nets are routed on M5 and above.
set_wire_rc -clock -layer M5

# EXTRACTION RULES
# Sign-off's extraction reads about 9% less wire capacitance than the kit's rules give here, most
# of it on M2 to M5. Routed wires are therefore extracted with a copy of the rules whose
# capacitance is scaled by layer, written into the build folder, so that repair aims at the slack
# that sign-off reads. The factors were fitted on the release 1.2 layout and held on release 1.0's.
set rules_scale {M1 0.82 M2 0.82 M3 0.915 M4 0.915 M5 0.90 M6 0.975 M7 1.025}

proc correlated_rules {} {
    set target $::flow_dir/rcx_correlated.rules
    set in [open $::platform/rcx_patterns.rules]
    set out [open $target.[pid] w]
    set factor 1.0
    set resistance_table 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> layer kind]} {
            set resistance_table [expr {$kind eq "RESOVER"}]
            set factor [expr {[dict exists $::rules_scale M$layer] ? [dict get $::rules_scale M$layer] : 1.0}]
        } elseif {!$resistance_table && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling fringe resistance]
                  && [string is double -strict $spacing]} {
            set line "$spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance"
        }
        puts $out $line
    }
    close $in
    close $out
    file rename -force $target.[pid] $target
    return $target
}

# CELLS
# Weak cells crowd pin access, and scan flops and gates are placed by the flow only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc -mode func $::env(SDC_FUNC)
}

# SHIFT MODE
# Behind the tree, scan shift is timed beside the functional mode at each corner, so that
# repair also sees the chains' hold paths and the test clock's port budgets.
proc add_shift_mode {} {
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_files $corner]
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}
