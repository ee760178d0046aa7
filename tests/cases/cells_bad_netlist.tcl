source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every second logic cell goes to its SLVT twin.
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[incr count] % 2} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# The flops of the sample window go straight onto the clock port.
set clock [$block findNet clk]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {![string match *u_sample_window* [$inst getName]] && ![string match *gen_lane* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
}
write_db $::env(BAD_DB)
