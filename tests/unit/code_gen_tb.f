rtl/clock_gate.v
rtl/code_gen.v
tests/unit/code_gen_tb.sv
