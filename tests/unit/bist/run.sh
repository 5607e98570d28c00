#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BIST_BUILD:-$root/build/unit_bist}
cd "$root"

sources=(
  rtl/tps_bist.sv
  rtl/tps_sram_2p_128x64.sv
  rtl/tps_sram_1p_256x64.sv
  rtl/tps_clock_gate.sv
  rtl/tps_sync.sv
  tb/macros/fakeregfile_128x64.v
  tb/macros/fakeram_256x64.v
  tb/macros/ICGx4_ASAP7_75t_L.v
  tests/unit/bist/tps_bist_tb.sv
)

# a run passes only when the bench's last word is a pass and it has no error
judge() {
  local log=$1
  if [ "$(grep "^BENCH" "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|BENCH ERROR" "$log"; then
    echo "FAIL: $log"
    return 1
  fi
  echo "PASS: $log"
}

status=0

# verilator, memories and registers starting at random
mkdir -p "$build/verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tps_bist_tb -Mdir "$build/verilator" "${sources[@]}" \
  > "$build/verilator/build.log" 2>&1
for seed in 1 2; do
  "$build/verilator/Vtps_bist_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$build/verilator/seed_$seed.log" 2>&1 || true
  judge "$build/verilator/seed_$seed.log" || status=1
done

# icarus, four-state from unknown contents
mkdir -p "$build/icarus"
iverilog -g2012 -o "$build/icarus/tps_bist_tb.vvp" -s tps_bist_tb "${sources[@]}" \
  > "$build/icarus/build.log" 2>&1
vvp -n "$build/icarus/tps_bist_tb.vvp" > "$build/icarus/run.log" 2>&1 || true
judge "$build/icarus/run.log" || status=1

# fault injection on the whole block, one macro at a time
# each case is a fault kind and the index of the macro it goes into
fault_cases=(none coupling:8 stuck:13 upset:12)
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$build/fault_verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tps_bist_fault_tb -Mdir "$build/fault_verilator" \
  $design tb/macros/*.v tests/unit/bist/tps_bist_fault_tb.sv \
  > "$build/fault_verilator/build.log" 2>&1 || true

mkdir -p "$build/fault_icarus"
iverilog -g2012 -o "$build/fault_icarus/tps_bist_fault_tb.vvp" -s tps_bist_fault_tb \
  $design tb/macros/*.v tests/unit/bist/tps_bist_fault_tb.sv \
  > "$build/fault_icarus/build.log" 2>&1 || true

for case in "${fault_cases[@]}"; do
  fault=${case%%:*}
  macro=${case#*:}
  if [ "$fault" = "$case" ]; then
    macro=-1
  fi
  name=${fault}_$macro
  "$build/fault_verilator/Vtps_bist_fault_tb" +verilator+rand+reset+2 +verilator+seed+1 \
    +fault=$fault +macro=$macro > "$build/fault_verilator/$name.log" 2>&1 || true
  judge "$build/fault_verilator/$name.log" || status=1
  vvp -n "$build/fault_icarus/tps_bist_fault_tb.vvp" +fault=$fault +macro=$macro \
    > "$build/fault_icarus/$name.log" 2>&1 || true
  judge "$build/fault_icarus/$name.log" || status=1
done

grep -h "^run clean" "$build/verilator/seed_1.log" "$build/icarus/run.log" || true
grep -h "^run " "$build"/fault_verilator/*.log || true
exit $status
