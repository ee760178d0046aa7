rtl/clock_gate.v
rtl/symbol_out.v
tests/unit/symbol_out_tb.sv
