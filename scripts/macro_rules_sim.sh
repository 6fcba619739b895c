#!/bin/sh
# Access rules at the bank macros' pins around a BIST run, on an RTL folder.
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
  echo "macro rules: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "macro rules: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -d "$rtl" ]; then
  echo "macro rules: no RTL folder at $rtl" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# RTL in the order of design.json, taken from the given folder, then the kit's models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + name.split('/', 1)[1] \
    for name in json.load(open('design.json'))['files']))" "${rtl%/}" > "$out/files.f"; then
  echo "macro rules: cannot read design.json" >&2
  exit 2
fi
for file in "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/mutants/olenek_rf_macro_rules_tb.sv; do
  echo "$file" >> "$out/files.f"
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "macro rules: missing $file" >&2
    exit 2
  fi
done < "$out/files.f"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 2

# Exit status 0 passes, 1 is a broken rule or another error of the design, 2 means no verdict.
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$out/files.f" --top olenek_rf_macro_rules_tb +period_ns="$period" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -m 10 '^RULE' "$out/run.log"
grep '^macro rules:' "$out/run.log"
verdict=$(grep -E '^MACRO RULES (PASS|FAIL)$' "$out/run.log" | tail -n 1)
echo "macro rules: exit status $status, $seconds s"

if [ "$status" -eq 0 ] && [ "$verdict" = "MACRO RULES PASS" ]; then
  echo "MACRO RULES PASS (log: $out/run.log)"
  exit 0
fi
# A bench that passes while the simulator exits with an error has met a failed assertion in the design.
if [ -n "$verdict" ]; then
  grep -m 5 -iE 'assert' "$out/run.log"
  echo "MACRO RULES FAIL (log: $out/run.log)"
  exit 1
fi
grep -m 10 -E 'NO VERDICT|[Ee]rror' "$out/run.log"
echo "MACRO RULES FAIL: no verdict (log: $out/run.log)"
exit 2
