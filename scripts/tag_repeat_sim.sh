#!/bin/sh
# Stale bank words near a tag repeat, on an RTL folder, every trigger word against the model.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --model DIR --rtl DIR --out DIR" >&2
  exit 2
}

model=""
rtl=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --model) model=${2:-}; shift 2 || usage ;;
    --rtl) rtl=${2:-}; shift 2 || usage ;;
    --out) out=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$model" ] && [ -n "$rtl" ] && [ -n "$out" ] || usage

if [ -z "${SIMULATOR:-}" ]; then
  echo "tag repeat: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "tag repeat: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -f "$model/olenek_model.py" ] || [ ! -f "$model/gen_cases.py" ]; then
  echo "tag repeat: no olenek_model.py and gen_cases.py in $model" >&2
  exit 2
fi
if [ ! -d "$rtl" ]; then
  echo "tag repeat: no RTL folder at $rtl" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# Stimulus, preload and expected words from the model
if ! python3 tests/tag_repeat/tag_repeat_case.py --model "$model" --out "$out" > "$out/case.log" 2>&1; then
  cat "$out/case.log"
  echo "TAG REPEAT FAIL: no verdict, the model gave no plan"
  exit 2
fi
cat "$out/case.log"

# RTL in the order of design.json, taken from the given folder, then the kit's models of
# the macro and the clock gate cell
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + name.split('/', 1)[1] \
    for name in json.load(open('design.json'))['files']))" "${rtl%/}" > "$out/files.f"; then
  echo "tag repeat: cannot read design.json" >&2
  exit 2
fi
for file in "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/tag_repeat/olenek_rf_tag_repeat_tb.sv; do
  echo "$file" >> "$out/files.f"
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "tag repeat: missing $file" >&2
    exit 2
  fi
done < "$out/files.f"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 2

# Exit status 0 passes, 1 is a wrong or missing trigger word, 2 means no verdict.
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$out/files.f" --top olenek_rf_tag_repeat_tb +plan="$out" +number="$(cat "$out/number.txt")" \
    +period_ns="$period" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -m 10 '^MISMATCH' "$out/run.log"
grep '^trigger words:' "$out/run.log"
verdict=$(grep -E '^TAG REPEAT (PASS|FAIL)$' "$out/run.log" | tail -n 1)
echo "tag repeat: exit status $status, $seconds s"

if [ "$status" -eq 0 ] && [ "$verdict" = "TAG REPEAT PASS" ]; then
  echo "TAG REPEAT PASS (log: $out/run.log)"
  exit 0
fi
# A bench that passes while the simulator exits with an error has met a failed assertion in the design.
if [ -n "$verdict" ]; then
  grep -m 5 -iE 'assert' "$out/run.log"
  echo "TAG REPEAT FAIL (log: $out/run.log)"
  exit 1
fi
grep -m 10 -E 'NO VERDICT|[Ee]rror' "$out/run.log"
echo "TAG REPEAT FAIL: no verdict (log: $out/run.log)"
exit 2
