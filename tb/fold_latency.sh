#!/usr/bin/env bash
# Fold latency and gated clock activity over every bench run, base and drop (Verilator)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/fold_latency}
threads=${THREADS:-4}
limit=${FOLD_TIMEOUT:-120}
revisions=${REVISIONS:-base drop}

fail() {
  echo "fold_latency: FAIL: $*"
  exit 1
}

for tool in verilator python3 patch timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
mkdir -p "$out"

# SRAM model
# The kit's model ORs a write into the old word, so the copy makes it a plain store.
platform_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$platform_model" ] || fail "$platform_model not found"
sram_model=$out/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$platform_model" > "$sram_model"
grep -q 'mem\[addr_in\] <= wd_in;' "$sram_model" || fail "write fix not applied to $sram_model"

# Sources and runs from design.json
design_list() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
items = {"rtl": design["files"], "bench": design["bench"]["files"], "runs": design["bench"]["plusargs"]}
print("\n".join(items[sys.argv[2]]))
' "$root/design.json" "$1"
}
rtl_files=$(design_list rtl) || fail "cannot read the RTL files of design.json"
bench_files=$(design_list bench) || fail "cannot read the bench files of design.json"
run_list=$(design_list runs) || fail "cannot read the bench runs of design.json"
mapfile -t runs <<< "$run_list"
[ -n "$run_list" ] || fail "design.json names no bench run"

# Drop RTL: a copy of rtl/ with the drop's patch
prepare() {
  revision=$1
  if [ "$revision" = base ]; then
    echo "$root"
    return 0
  fi
  copy=$out/$revision/src
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/" || return 1
  for patch_file in "$root"/eco/*.patch; do
    patch -d "$copy" -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < "$patch_file" \
      >> "$out/$revision/patch.log" 2>&1 || return 1
  done
  echo "$copy"
}

status=0
for revision in $revisions; do
  dir=$out/$revision
  mkdir -p "$dir"
  rm -f "$dir/patch.log"
  rtl_root=$(prepare "$revision") || fail "$revision: cannot patch the RTL, see $dir/patch.log"

  # Build
  sources=()
  for file in $rtl_files; do
    [ -f "$rtl_root/$file" ] || fail "$revision: missing $rtl_root/$file"
    sources+=("$rtl_root/$file")
  done
  for file in $bench_files; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources+=("$root/$file")
  done
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --top-module jamesonite_tb --Mdir "$dir/obj" -o bench \
      "$sram_model" "$root/tests/unit/icg_model.sv" "${sources[@]}" "$root/tb/fold_latency.sv" \
      "$root/tb/clock_gate_activity.sv" \
      > "$dir/build.log" 2>&1; then
    echo "$revision: build failed, see $dir/build.log"
    status=1
    continue
  fi

  # Every run of the bench, as signoff runs it
  longest=0
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$dir/run.$name.log
    # shellcheck disable=SC2086
    (cd "$root" && timeout "$limit" "$dir/obj/bench" $plusargs +period_ns=0.938) > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -E '^BENCH FAIL|%Error' "$log"; then
      echo "$revision $name: the bench did not pass (exit $code), see $log"
      status=1
    fi
    gates=$(grep -c '^clock_gate_activity: .* passed [0-9]* of' "$log")
    if [ "$gates" -eq 0 ]; then
      echo "$revision $name: no clock gate activity reported, see $log"
      status=1
    fi
    line=$(grep '^fold_latency: ' "$log" | tail -1)
    echo "$revision $name: ${line#fold_latency: }"
    case $line in
      *" folds, "*)
        run_longest=$(echo "$line" | sed -n 's/.* to \([0-9]*\) cycles,.*/\1/p')
        [ "$run_longest" -gt "$longest" ] && longest=$run_longest
        ;;
      "fold_latency: no fold")
        # Only the workload run must fold: some runs never start a segment
        case $name in
          test=workload*) echo "$revision $name: the workload run must fold"; status=1 ;;
        esac
        ;;
      *)
        echo "$revision $name: no fold_latency figure, see $log"
        status=1
        ;;
    esac
  done
  echo "$revision: longest fold read to write-back $longest cycles over ${#runs[@]} runs, bound 16"
  if [ "$longest" -gt 16 ]; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "fold_latency: PASS"
else
  echo "fold_latency: FAIL"
fi
exit $status
