#!/bin/sh
# Builds and runs one unit testbench: run_unit.sh NAME, with tests/unit/NAME.f and NAME.sv.
set -e
cd "$(dirname "$0")/../.."
name="$1"
shift
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out=${UNIT_BUILD:-build/rtl_a}/unit/$name
mkdir -p "$out"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module "$name" --Mdir "$out" -o "$name" \
  -f "tests/unit/$name.f" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/$name" "$@" | tee "$out/run.log"
grep -v "^-" "$out/run.log" | tail -n 1 | grep -q "^BENCH PASS$"
