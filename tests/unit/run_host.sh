#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for lanes in ${*:-16}; do
  out=${UNIT_BUILD:-build/rtl_b}/host_tb_$lanes
  mkdir -p "$out"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module host_tb -GLANES="$lanes" --Mdir "$out" -o host_tb \
    -f tests/unit/host_tb.f \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
  "$out/host_tb" > "$out/run.log"
  echo "LANES=$lanes: $(grep -v '^-' "$out/run.log" | tail -2 | tr '\n' ' ')"
  grep -v "^-" "$out/run.log" | tail -n 1 | grep -q "^BENCH PASS$"
done
