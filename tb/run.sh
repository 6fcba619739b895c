#!/bin/sh
# Builds the top-level testbench with Verilator and runs the named cases (every run of design.json by default).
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
    tb/sram_2p_fault.sv "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  exit 1
fi

# runs, with the plusargs that design.json gives them
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
runs=${*:-$(sed -e 's/^+test=//' -e 's/ .*//' "$out/runs.txt")}
failed=0
for run in $runs; do
  plusargs=$(grep -m 1 -e "^+test=$run\$" -e "^+test=$run " "$out/runs.txt" || echo "+test=$run")
  # shellcheck disable=SC2086
  "$out/obj/olenek_rf_tb" $plusargs +period_ns=6.25 > "$out/$run.log" 2>&1 || true
  grep -E '^(ERROR|FIGURE)' "$out/$run.log" | head -n 8 | sed "s/^/$run: /"
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  echo "$run: $last"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "$failed of $(echo $runs | wc -w) runs failed"
[ "$failed" -eq 0 ]
