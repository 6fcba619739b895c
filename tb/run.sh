#!/bin/sh
# Builds the top-level testbench with Verilator and runs the named cases (all eight by default).
set -eu
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# build
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    +define+FUNCTIONAL --top-module olenek_rf_tb -Mdir "$out/obj" -o olenek_rf_tb \
    tb/olenek_rf_tb.sv rtl/*.sv \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  exit 1
fi

# runs
runs=${*:-workload review frames random apb reset_core reset_apb mbist queues clusters numbers}
failed=0
for run in $runs; do
  "$out/obj/olenek_rf_tb" "+test=$run" +period_ns=7.142 > "$out/$run.log" 2>&1 || true
  grep -E '^(ERROR|FIGURE)' "$out/$run.log" | head -n 8 | sed "s/^/$run: /"
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  echo "$run: $last"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "$failed of $(echo $runs | wc -w) runs failed"
[ "$failed" -eq 0 ]
