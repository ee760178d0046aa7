#!/bin/sh
# Builds and runs the energy unit testbench for each lane count given (16 by default).
set -e
cd "$(dirname "$0")/../.."
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for lanes in ${*:-16}; do
  out=${UNIT_BUILD:-build/rtl_c}/energy_tb_$lanes
  mkdir -p "$out"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module energy_tb -GLANES="$lanes" --Mdir "$out" -o energy_tb \
    -f tests/unit/energy_tb.f \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
  "$out/energy_tb" > "$out/run.log"
  echo "LANES=$lanes: $(grep -v '^-' "$out/run.log" | tail -2 | tr '\n' ' ')"
  grep -q "^BENCH PASS" "$out/run.log"
  ! grep -q "BENCH FAIL" "$out/run.log"
done
