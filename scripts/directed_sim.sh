#!/bin/sh
# Runs a directed testbench of tests/ (apb_reset, cdc_status or reset_handshake) on an RTL folder and reads its verdict line.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --bench apb_reset|cdc_status|reset_handshake --rtl DIR --out DIR" >&2
  exit 2
}

bench=""
rtl=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bench) bench=${2:-}; shift 2 || usage ;;
    --rtl) rtl=${2:-}; shift 2 || usage ;;
    --out) out=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$bench" ] && [ -n "$rtl" ] && [ -n "$out" ] || usage

case "$bench" in
  apb_reset) top=olenek_rf_apb_reset_tb; label="APB RESET" ;;
  cdc_status) top=olenek_cdc_status_tb; label="CDC STATUS" ;;
  reset_handshake) top=olenek_rf_reset_handshake_tb; label="RESET HANDSHAKE" ;;
  *) usage ;;
esac

if [ -z "${SIMULATOR:-}" ]; then
  echo "$bench: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "$bench: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -d "$rtl" ]; then
  echo "$bench: no RTL folder at $rtl" >&2
  exit 2
fi
design=${DESIGN_JSON:-design.json}
if [ ! -f "$design" ]; then
  echo "$bench: no design file $design" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# RTL in the order of the design file (DESIGN_JSON, design.json by default), taken from the
# given folder, then the bench's model of the macro and the kit's cell models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + name.split('/', 1)[1] \
    for name in json.load(open(sys.argv[2]))['files']))" "${rtl%/}" "$design" > "$out/files.f"; then
  echo "$bench: cannot read $design" >&2
  exit 2
fi
for file in tb/sram_2p_fault.sv "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "tests/$bench/$top.sv"; do
  echo "$file" >> "$out/files.f"
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "$bench: missing $file" >&2
    exit 2
  fi
done < "$out/files.f"

# A run that the time limit stops has no verdict.
start=$(date +%s)
# shellcheck disable=SC2086
timeout 1200 $SIMULATOR -f "$out/files.f" --top "$top" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(CASE|VIOLATION|MISSING|cases:|phase|violations:)" "$out/run.log"
verdict=$(grep -E "^$label (PASS|FAIL)\$" "$out/run.log" | tail -n 1)
echo "$bench: exit status $status, $seconds s"

if [ "$status" -eq 0 ] && [ "$verdict" = "$label PASS" ]; then
  echo "$label PASS (log: $out/run.log)"
  exit 0
fi
if [ -n "$verdict" ]; then
  echo "$label FAIL (log: $out/run.log)"
  exit 1
fi
grep -m 10 -E "NO VERDICT|[Ee]rror" "$out/run.log"
echo "$label FAIL: no verdict (log: $out/run.log)"
exit 2
