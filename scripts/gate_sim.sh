#!/bin/sh
# Testbench runs on a netlist in four states: the sustained workload and the memory BIST, passing and with stuck cells.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--bad] NETLIST" >&2
  exit 2
}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
[ $# -eq 1 ] || usage
netlist=$1

if [ -z "${SIMULATOR:-}" ]; then
  echo "gate-sim: SIMULATOR is not set (see tools/tools.mk)" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "gate-sim: PDK_ROOT is not set" >&2
  exit 2
fi
if [ ! -s "$netlist" ]; then
  echo "gate-sim: no netlist at $netlist" >&2
  exit 2
fi

# The folder is named after the netlist's whole path, so that the outlines' final
# netlists, which share a file name, run side by side.
name=$(echo "$netlist" | sed 's#/#_#g; s#\.v$##')
if [ "$bad" -eq 1 ]; then
  out=build/checks/gate_sim_bad/$name
else
  out=build/checks/gate_sim/$name
fi
rm -rf "$out"
mkdir -p "$out"

# Broken copy for the failing run
# Bit 31 of port A read data on the first macro is cut from its pin and held at 0,
# as a stuck-at fault of one SRAM output would be.
if [ "$bad" -eq 1 ]; then
  awk '
    /^ *wire / && !declared {
      print " wire gate_sim_open;"
      declared = 1
    }
    /^ *RM_IHPSG13_2P_256x32_c2_bm_bist / && !found {
      in_macro = 1
      instance = $2
    }
    in_macro && !found && match($0, /\.A_DOUT\(\{[^,}]+/) {
      net = substr($0, RSTART + 9, RLENGTH - 9)
      $0 = substr($0, 1, RSTART + 8) "gate_sim_open" substr($0, RSTART + RLENGTH)
      found = 1
    }
    /^endmodule/ && found && !added {
      print " assign " net " = 1'\''b0;"
      added = 1
    }
    { print }
    END {
      if (!added) {
        exit 1
      }
      print instance " A_DOUT[31], net " net > "/dev/stderr"
    }
  ' "$netlist" > "$out/$name.v" 2> "$out/broken_pin.txt"
  if [ $? -ne 0 ]; then
    echo "gate-sim: no port A read data pin found to break in $netlist" >&2
    exit 2
  fi
  echo "gate-sim: held at 0: $(cat "$out/broken_pin.txt")"
  netlist=$out/$name.v
fi

# Netlist, the kit's cell models, the bank model around the kit's core, then the testbench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" tb/sram_2p_fault.sv "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/olenek_rf_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "gate-sim: missing $file" >&2
    exit 2
  fi
  echo "$file"
done > "$out/files.f"

# Exit status 0 passes, 1 is a failed run or a wrong figure, 2 means no verdict.
# The bench itself fails a latency other than 64 cycles and a BIST fail bit, but only
# prints the spacing of events, so the figures are compared here as well.
status=0
for run in workload mbist mbist_fault; do
  plusargs=+test=$run
  case $run in
    workload) figures="cycles_per_event=32 latency_min_cycles=64 latency_max_cycles=64" ;;
    mbist) figures="mbist_macros_passed=16" ;;
    mbist_fault)
      # the banks with stuck cells, which the bench expects in BIST_FAIL
      plusargs="+test=$run +stuck_banks=8421"
      figures=""
      ;;
  esac

  start=$(date +%s)
  # shellcheck disable=SC2086
  $SIMULATOR -f "$out/files.f" --top olenek_rf_tb $plusargs +period_ns=6.25 > "$out/$run.log" 2>&1
  exit_code=$?
  seconds=$(( $(date +%s) - start ))

  grep '^ERROR' "$out/$run.log" | head -n 5 | sed "s/^/$run: /"
  grep '^FIGURE' "$out/$run.log" | sed "s/^/$run: /"
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  echo "$run: $last (exit status $exit_code, $seconds s)"

  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/$run.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    grep -m 10 -iE 'error' "$out/$run.log"
    echo "$run: no verdict (log: $out/$run.log)"
    status=2
    continue
  fi
  if [ "$exit_code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    [ "$status" -eq 2 ] || status=1
  fi
  for pair in $figures; do
    figure=${pair%=*}
    value=${pair#*=}
    seen=$(grep -E "^FIGURE $figure " "$out/$run.log" | tail -n 1 | cut -d ' ' -f 3)
    if [ "$seen" != "$value" ]; then
      echo "$run: FIGURE $figure is '${seen:-missing}', expected $value"
      [ "$status" -eq 2 ] || status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "GATE-SIM PASS ($netlist)"
else
  echo "GATE-SIM FAIL ($netlist, logs in $out)"
fi
exit "$status"
