#!/bin/sh
# Proves the stitched netlist of the global placement stage equal to the RTL.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
set -eu

work="$EQ_DIR"
rm -rf "$work"
mkdir -p "$work/in"

# Reference: the RTL as word-level cells, without the scan outputs that stitching rewires
gatesyn ref --top "$TOP" \
    --lib "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Candidate: the stitched netlist with scan_out turned into an inner wire
python3 - "$FLOW_DIR/6_scan.v" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(head + ";" + body)
PY

cp -r "$STAGES_DIR" "$work/in/stages"

# An x or an undriven net in the RTL may take any value in the netlist.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, pclk]
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: not proved (exit $status)"
    exit 1
fi
echo "equivalence: the stitched netlist equals the RTL"
