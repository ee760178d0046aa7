source flow/setup.tcl
load_stage 2_3_pins

# TAPS
# Rows stop 2 um short of the SRAMs, which keeps their pin channels clear of cells' rails.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
global_connect

# CORE GRID
# The block is fed at its M9 straps, which are its supply pins. Rails join M9 by via stacks
# where they cross it, and nearly all of the drop lies in the rails and the stacks. The SRAM
# halos cut the rails in the channels between the banks to 16 um. With straps of each net
# 12 um apart such a rail met one stack of each net, and under the clock buffers at the top
# of the sample window's channel the drop at full load reached 2.3% (run record on the
# static IR drop).
# At 8 um every channel rail meets two stacks of each net and every SRAM two straps.
# M9 carries no signals, so its straps are wide.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -spacing 2.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V8 cuts need a wider pitch than the default to meet spacing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM GRID
# SRAM supply pins are M4 bars. M5 straps over each SRAM cross them, and M8 straps cross
# the M5 straps and the M9 straps above, since M5 and M9 both run north to south.
# A 256x128 bank draws 2.4 mA over four M5 straps of each net.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.504 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
# Stacks from M5 to M8 keep two rows of cuts. A stack across the whole M8 strap left M6 pads
# 1.54 um tall, over the 0.64 um that the deck allows on M6 (M6.W.2).
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

save_stage 2_4_pdn
