tests/unit/host_tb.sv
rtl/clock_gate.v
rtl/sync_2ff.v
rtl/reset_sync.v
rtl/ahb_bridge.v
rtl/regs.v
