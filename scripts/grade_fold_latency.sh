#!/usr/bin/env bash
# Fold latency and gated clock activity over every bench run of a speed grade (Verilator).
#
# The monitors of tb/fold_latency.sh (tb/fold_latency.sv, tb/clock_gate_activity.sv),
# bound into the grade's RTL as its design file lists it (the drop's patched
# copy, with the grade's defines), and every bench run at the grade's period.
#
#   scripts/grade_fold_latency.sh designs/jamesonite_drop_1200.json
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-designs/jamesonite_drop_1200.json}
out=${BUILD_DIR:-$root/build/grade_fold_latency}
threads=${THREADS:-4}
limit=${FOLD_TIMEOUT:-120}
bound=16

fail() {
  echo "grade_fold_latency: FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
[ -f "$root/$design" ] || fail "$design not found"
mkdir -p "$out"

# SRAM model, as tb/fold_latency.sh makes it: the kit's model ORs a write into
# the old word, so the copy makes it a plain store
platform_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$platform_model" ] || fail "$platform_model not found"
sram_model=$out/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$platform_model" > "$sram_model"
grep -q 'mem\[addr_in\] <= wd_in;' "$sram_model" || fail "write fix not applied to $sram_model"

# Sources, defines, runs and the core clock's period from the design file
design_list() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
clock = [c for c in design["clocks"] if c["port"] == "clk"]
items = {"rtl": design["files"], "bench": design["bench"]["files"], "runs": design["bench"]["plusargs"],
         "defines": ["+define+" + d for d in design.get("defines") or []],
         "period": ["%g" % clock[0]["period_ns"]] if len(clock) == 1 else []}
print("\n".join(items[sys.argv[2]]))
' "$root/$design" "$1"
}
rtl_files=$(design_list rtl) || fail "cannot read the RTL files of $design"
bench_files=$(design_list bench) || fail "cannot read the bench files of $design"
run_list=$(design_list runs) || fail "cannot read the bench runs of $design"
defines=$(design_list defines) || fail "cannot read the defines of $design"
period=$(design_list period) || fail "cannot read the core clock of $design"
[ -n "$period" ] || fail "$design has no single clk entry"
mapfile -t runs <<< "$run_list"
[ -n "$run_list" ] || fail "$design names no bench run"

sources=()
for file in $rtl_files $bench_files; do
  [ -f "$root/$file" ] || fail "missing $root/$file (make drop-source first)"
  sources+=("$root/$file")
done
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    $defines --top-module jamesonite_tb --Mdir "$out/obj" -o bench \
    "$sram_model" "$root/tests/unit/icg_model.sv" "${sources[@]}" "$root/tb/fold_latency.sv" \
    "$root/tb/clock_gate_activity.sv" > "$out/build.log" 2>&1; then
  fail "build failed, see $out/build.log"
fi

status=0
longest=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/ +cases=[^ ]*//' | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  # shellcheck disable=SC2086
  (cd "$root" && timeout "$limit" "$out/obj/bench" $plusargs +period_ns=$period) > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -E '^BENCH FAIL|%Error' "$log"; then
    echo "$name: the bench did not pass (exit $code), see $log"
    status=1
  fi
  if [ "$(grep -c '^clock_gate_activity: .* passed [0-9]* of' "$log")" -eq 0 ]; then
    echo "$name: no clock gate activity reported, see $log"
    status=1
  fi
  line=$(grep '^fold_latency: ' "$log" | tail -1)
  echo "$name: ${line#fold_latency: }"
  case $line in
    *" folds, "*)
      run_longest=$(echo "$line" | sed -n 's/.* to \([0-9]*\) cycles,.*/\1/p')
      [ -n "$run_longest" ] || { echo "$name: unparsed line: $line"; status=1; continue; }
      [ "$run_longest" -gt "$longest" ] && longest=$run_longest
      ;;
    "fold_latency: no fold")
      case $name in
        test=workload*) echo "$name: the workload run must fold"; status=1 ;;
      esac
      ;;
    *)
      echo "$name: no fold_latency figure, see $log"
      status=1
      ;;
  esac
done
grep -q 'drop revision' "$out"/run.test=workload*.log || { echo "the workload run did not report the drop revision"; status=1; }
echo "$design at $period ns: longest fold read to write-back $longest cycles over ${#runs[@]} runs, bound $bound"
[ "$longest" -gt "$bound" ] && status=1
[ "$longest" -eq 0 ] && { echo "no fold was measured"; status=1; }
if [ $status -eq 0 ]; then
  echo "grade_fold_latency: PASS"
else
  echo "grade_fold_latency: FAIL"
fi
exit $status
