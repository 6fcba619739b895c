#!/bin/sh
# Saturating error counters past their limits, on an RTL folder or a netlist, against the model.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --model DIR (--rtl DIR | --netlist FILE)" >&2
  exit 2
}

model=""
rtl=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --model) model=${2:-}; shift 2 || usage ;;
    --rtl) rtl=${2:-}; shift 2 || usage ;;
    --netlist) netlist=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$model" ] || usage
if [ -n "$rtl" ] && [ -n "$netlist" ] || [ -z "$rtl$netlist" ]; then
  usage
fi

if [ -z "${SIMULATOR:-}" ]; then
  echo "saturation: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "saturation: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -f "$model/olenek_model.py" ]; then
  echo "saturation: no olenek_model.py in ${model}" >&2
  exit 2
fi

# One output folder a design, such as rtl_rtl or gate_build_eco_final
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "saturation: no netlist at $netlist" >&2
    exit 2
  fi
  out=build/checks/saturation/gate_$(echo "$netlist" | sed 's#/#_#g; s#\.v$##')
else
  if [ ! -d "$rtl" ]; then
    echo "saturation: no RTL folder at $rtl" >&2
    exit 2
  fi
  out=build/checks/saturation/rtl_$(echo "${rtl%/}" | sed 's#/#_#g')
fi
rm -rf "$out"
mkdir -p "$out"

# Stimulus and expected values from the model
if ! python3 tests/saturation/saturation_cases.py --model "$model" --out "$out"; then
  echo "SATURATION FAIL: no verdict, the model gave no plan"
  exit 2
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL in the order of design.json, taken from the given folder, or the netlist with the
# names of its counter and source registers, then the kit's models and the bench
if [ -n "$netlist" ]; then
  if ! python3 tests/saturation/netlist_access.py "$netlist" --cells "$cells/sg13g2_stdcell.v" \
      --out "$out/netlist_access.svh"; then
    echo "SATURATION FAIL: no verdict, the bench cannot reach the netlist's counters and sources"
    exit 2
  fi
  {
    echo "+incdir+$out"
    echo "$netlist"
    echo tb/sram_2p_fault.sv
  } > "$out/files.f"
else
  if ! python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + name.split('/', 1)[1] \
      for name in json.load(open('design.json'))['files']))" "${rtl%/}" > "$out/files.f"; then
    echo "saturation: cannot read design.json" >&2
    exit 2
  fi
  echo "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" >> "$out/files.f"
fi
for file in "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" tests/saturation/olenek_rf_saturation_tb.sv; do
  echo "$file" >> "$out/files.f"
done
for file in $(grep -v '^+' "$out/files.f"); do
  if [ ! -f "$file" ]; then
    echo "saturation: missing $file" >&2
    exit 2
  fi
done

# Exit status 0 passes, 1 is a wrong counter value, 2 means no verdict.
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$out/files.f" --top olenek_rf_saturation_tb +stimulus="$out/stimulus.hex" \
    +expected="$out/expected.hex" +checks="$out/checks.txt" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -m 10 '^MISMATCH' "$out/run.log"
grep '^CHECK ' "$out/run.log"
checks=$(wc -l < "$out/checks.txt")
reported=$(grep -c '^CHECK ' "$out/run.log")
failed=$(grep -c '^CHECK .. FAIL' "$out/run.log")
verdict=$(grep -E '^SATURATION (PASS|FAIL)$' "$out/run.log" | tail -n 1)
echo "saturation: exit status $status, $reported of $checks checks reported, $failed failed, $seconds s"

if [ -z "$verdict" ] || [ "$reported" -ne "$checks" ]; then
  grep -m 10 -E 'NO VERDICT|[Ee]rror' "$out/run.log"
  echo "SATURATION FAIL: no verdict (log: $out/run.log)"
  exit 2
fi
if [ "$status" -eq 0 ] && [ "$verdict" = "SATURATION PASS" ] && [ "$failed" -eq 0 ]; then
  echo "SATURATION PASS ($checks checks, log: $out/run.log)"
  exit 0
fi
echo "SATURATION FAIL ($failed of $checks checks, log: $out/run.log)"
exit 1
