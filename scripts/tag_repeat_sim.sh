#!/bin/sh
# Bank words near a tag repeat, on an RTL folder, every trigger word against the model.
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

# Two plans: stale words whose tags come round, and a bank kept busy until a word's
# tag comes round. Exit status 0 passes, 1 is a wrong or missing trigger word in
# either, 2 means no verdict.
failed=0
unsure=0
for case in stale busy; do
  plan=$out/$case
  mkdir -p "$plan"

  # Stimulus, preload and expected words from the model
  if ! python3 tests/tag_repeat/tag_repeat_case.py --model "$model" --out "$plan" --case "$case" \
      > "$plan/case.log" 2>&1; then
    cat "$plan/case.log"
    echo "tag repeat $case: no verdict, the model gave no plan"
    unsure=$((unsure + 1))
    continue
  fi
  cat "$plan/case.log"

  start=$(date +%s)
  # shellcheck disable=SC2086
  $SIMULATOR -f "$out/files.f" --top olenek_rf_tag_repeat_tb +plan="$plan" +number="$(cat "$plan/number.txt")" \
      +period_ns="$period" > "$plan/run.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  grep -m 10 '^MISMATCH' "$plan/run.log"
  grep -E '^(last mismatch|trigger words|refresh pointers)' "$plan/run.log"
  verdict=$(grep -E '^TAG REPEAT (PASS|FAIL)$' "$plan/run.log" | tail -n 1)
  echo "tag repeat $case: exit status $status, $seconds s"

  if [ "$status" -eq 0 ] && [ "$verdict" = "TAG REPEAT PASS" ]; then
    echo "tag repeat $case: pass (log: $plan/run.log)"
  # A bench that passes while the simulator exits with an error has met a failed assertion in the design.
  elif [ -n "$verdict" ]; then
    grep -m 5 -iE 'assert' "$plan/run.log"
    echo "tag repeat $case: FAIL (log: $plan/run.log)"
    failed=$((failed + 1))
  else
    grep -m 10 -E 'NO VERDICT|[Ee]rror' "$plan/run.log"
    echo "tag repeat $case: no verdict (log: $plan/run.log)"
    unsure=$((unsure + 1))
  fi
done

if [ "$unsure" -ne 0 ]; then
  echo "TAG REPEAT FAIL: no verdict"
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "TAG REPEAT FAIL"
  exit 1
fi
echo "TAG REPEAT PASS"
exit 0
