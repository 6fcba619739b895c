#!/bin/sh
# Memory BIST in test mode on an RTL folder, once on clean macros and once with stuck cells.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --rtl DIR --out DIR" >&2
  exit 2
}

rtl=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:-}; shift 2 || usage ;;
    --out) out=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$rtl" ] && [ -n "$out" ] || usage

if [ -z "${SIMULATOR:-}" ]; then
  echo "bist test mode: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "bist test mode: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -d "$rtl" ]; then
  echo "bist test mode: no RTL folder at $rtl" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# RTL in the order of design.json, taken from the given folder, then the fault model
# of the macro over the kit's core
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + name.split('/', 1)[1] \
    for name in json.load(open('design.json'))['files']))" "${rtl%/}" > "$out/files.f"; then
  echo "bist test mode: cannot read design.json" >&2
  exit 2
fi
for file in tb/sram_2p_fault.sv "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/mutants/olenek_rf_bist_test_mode_tb.sv; do
  echo "$file" >> "$out/files.f"
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "bist test mode: missing $file" >&2
    exit 2
  fi
done < "$out/files.f"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 2

# Exit status 0 when both runs pass, 1 when one fails with a verdict, 2 when one has none.
result=0
for run in clean stuck; do
  if [ "$run" = stuck ]; then
    faults="+stuck_banks=8421"
  else
    faults=""
  fi
  log=$out/$run.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  $SIMULATOR -f "$out/files.f" --top olenek_rf_bist_test_mode_tb +period_ns="$period" $faults > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  grep -m 10 '^ERROR ' "$log"
  grep '^bist test mode:' "$log"
  verdict=$(grep -E '^BIST TEST MODE (PASS|FAIL)$' "$log" | tail -n 1)
  echo "bist test mode, $run: exit status $status, $seconds s"

  if [ "$status" -eq 0 ] && [ "$verdict" = "BIST TEST MODE PASS" ]; then
    echo "BIST TEST MODE PASS, $run (log: $log)"
  elif [ -n "$verdict" ]; then
    # A bench that passes while the simulator exits with an error has met a failed assertion in the design.
    grep -m 5 -iE 'assert' "$log"
    echo "BIST TEST MODE FAIL, $run (log: $log)"
    [ "$result" -eq 2 ] || result=1
  else
    grep -m 10 -E 'NO VERDICT|[Ee]rror' "$log"
    echo "BIST TEST MODE FAIL, $run: no verdict (log: $log)"
    result=2
  fi
done
exit "$result"
