rtl/clock_gate.v
rtl/sram_256x64.v
rtl/drop_map.v
rtl/energy_pipe.v
rtl/energy_acc.v
rtl/peak_sorter.v
tb/models/fakeram_256x64.v
tests/unit/energy_tb.sv
