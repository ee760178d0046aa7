include = "signoff/rake.limits.toml"
name = "rake_eco2"
design = "eco/faults.json"

[files]
# The synthesis of the RTL with both patches, and the 1.1 layout after the second ECO.
synth = "build/eco2/flow/1_synth.v"
def = "build/eco2/flow/7_final.def"
gds = "build/eco2/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode get the share that shift mode gives every port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Branches that no input reaches.
[[coverage.exclude]]
module = "code_gen"
text = ["if (s == 15'h4000)"]
reason = "pn_step is called only on the zero state and the three states after it (15'h2000, 15'h5000 and 15'h2800 for I, 15'h2000, 15'h1000 and 15'h4800 for Q), never on 15'h4000, which pn_step4 handles through its markers"

[[coverage.exclude]]
module = "energy_pipe"
text = ["s3_forward ? sum_word[23:0] : read_energy"]
reason = "the forwarding arm needs two updates of one word taken two cycles apart, so a lane would have to dump again while its last dump still waits; a lane dumps at most once in 16 cycles (a 64-chip period), a bank takes the at most five dumps of one period within ten cycles, and the update pipeline pauses only for the early read of a split-period visit, whose lanes dump once, at its end"

[[coverage.exclude]]
module = "peak_sorter"
text = ["default:"]
reason = "the 3-bit state holds one of five codes from reset on and every transition leads to one of them"

[[coverage.exclude]]
module = "scheduler"
text = ["if (report_busy | (reserve_timer == 2'd3))"]
reason = "rpt_req moves the report engine out of IDLE at the edge at which the reservation enters RES_SENT, and the engine spends at least four cycles in SETTLE, so report_busy is high in the first RES_SENT cycle and the arm that waits is never taken"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "bits 63:46 of the report beat are zero, as the interface gives them"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "the bridge ignores burst, protection and lock attributes and serves SEQ as NONSEQ, as the interface states"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift test_mode makes the core reset synchronizer transparent, so rst_n reaches every core flop; shift holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.bridge_req", "u_regs.core_ack", "u_regs.core_reset_flag"]
reason = "four-phase request and acknowledge and the core reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.bridge_addr", "u_ahb_bridge.bridge_write", "u_ahb_bridge.bridge_wdata"]
reason = "held from before the request rises until the acknowledge falls, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "held from before the acknowledge rises until the request falls, and taken once the synchronized acknowledge is seen"

# ECO SIZE
# Bounds set from the patch before its sign-off run (derived in the run record).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# ECO ON THE 1.1 LAYOUT
# The layout keeps the ports, pins, outline and clock tree of 1.0 and 1.1, and every 1.1 cell
# stays where it was. Excepted from placement are the gates of the replaced cones, which drive
# nothing after the patch and are removed. The fill is removed and placed again around the new
# cells, which the placement check does not count. The list is written by flow/eco_frozen.py
# from the ECO's list of removed cells (build/eco2/flow/eco_removed.txt).

[frozen]
start = "build/eco/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the replaced cones drive nothing after the patch and are removed"
except = [
]
