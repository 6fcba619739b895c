#!/bin/sh
# Four-state simulation of the RTL or a netlist from an unknown start, in which no control output may be unknown after reset.
set -u
cd "$(dirname "$0")/.."

if [ -z "${SIMULATOR:-}" ]; then
  echo "four-state: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi

plusargs=""
bad=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad)
      case "${2:-}" in
        input | no_core_reset) ;;
        *)
          echo "four-state: --bad takes input or no_core_reset" >&2
          exit 2
          ;;
      esac
      bad=$2
      plusargs="+bad=$2"
      shift 2
      ;;
    --netlist)
      if [ ! -s "${2:-}" ]; then
        echo "four-state: no netlist at ${2:-(none given)}" >&2
        exit 2
      fi
      netlist=$2
      shift 2
      ;;
    *)
      echo "usage: $0 [--netlist FILE] [--bad input|no_core_reset]" >&2
      exit 2
      ;;
  esac
done

if [ -n "$netlist" ]; then
  out=build/checks/four_state_gate/$(echo "$netlist" | sed 's#/#_#g; s#\.v$##')
else
  out=build/checks/four_state
fi
if [ -n "$bad" ]; then
  out=${out}_bad_$bad
fi
mkdir -p "$out"

# RTL in the order of the design file (DESIGN_JSON, design.json by default), or the
# netlist, then the kit's models of the cells and the macro
design=${DESIGN_JSON:-design.json}
if [ -z "${PDK_ROOT:-}" ]; then
  echo "four-state: PDK_ROOT is not set" >&2
  exit 2
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ -n "$netlist" ]; then
  echo "$netlist" > "$out/files.f"
elif ! python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$out/files.f"; then
  echo "four-state: cannot read $design" >&2
  exit 2
fi
for file in "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/four_state/olenek_rf_four_state_tb.sv; do
  echo "$file" >> "$out/files.f"
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "four-state: missing $file" >&2
    exit 2
  fi
done < "$out/files.f"

# Exit status 0 passes, 1 is an unknown output or another error of the design, 2 means no verdict.
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$out/files.f" --top olenek_rf_four_state_tb $plusargs > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(UNKNOWN|samples:|after|BIST)' "$out/run.log" | head -n 20
unknowns=$(grep -c '^UNKNOWN' "$out/run.log")
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$out/run.log" | tail -n 1)
echo "four-state: exit status $status, $unknowns unknown samples, $seconds s"

if [ "$status" -eq 0 ] && [ "$verdict" = "FOUR-STATE PASS" ]; then
  echo "FOUR-STATE PASS"
  exit 0
fi
# A bench that passes while the simulator exits with an error has met a failed assertion in the design.
if [ -n "$verdict" ] || [ "$unknowns" -gt 0 ]; then
  echo "FOUR-STATE FAIL (log: $out/run.log)"
  exit 1
fi
# no verdict: a build error, a crash, a time-out or a failed bench step
grep -m 10 -iE 'error' "$out/run.log"
echo "FOUR-STATE FAIL: no verdict (log: $out/run.log)"
exit 2
