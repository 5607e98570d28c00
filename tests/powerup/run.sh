#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWERUP_BUILD:-$root/build/powerup}
cd "$root"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
tests=(shortue workload)
seeds=(1 2 3 4 5 6 7 8)

build_bench() {
  local folder=$1
  shift
  mkdir -p "$folder"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    --top-module tps_tb -Mdir "$folder" "$@" tb/macros/*.v tb/tps_tb_protocol.sv tb/tps_tb.sv \
    > "$folder/build.log" 2>&1
}

# a run passes only when the bench's last word is a pass and nothing stopped it
judge() {
  local log=$1
  if [ "$(grep "^BENCH" "$log" | tail -n 1)" != "BENCH PASS" ] ||
     grep -q "BENCH FAIL\|BENCH ERROR\|%Error\|Assertion failed" "$log"; then
    echo "FAIL: $log: $(grep -m 1 "BENCH FAIL\|BENCH ERROR\|%Error" "$log" || echo "no BENCH PASS")"
    return 1
  fi
  echo "PASS: $log"
}

# every figure of a random start must equal the one from a start of zeros
same_figures() {
  local reference=$1
  local log=$2
  if ! grep -q "^FIGURE refresh_cycles " "$reference"; then
    echo "FAIL: $reference has no refresh figure"
    return 1
  fi
  if ! diff <(grep "^FIGURE" "$reference") <(grep "^FIGURE" "$log") > "$log.figures"; then
    echo "FAIL: $log: figures differ from the start of zeros: $(grep "^[<>]" "$log.figures" | tr '\n' ' ')"
    return 1
  fi
  echo "PASS: $log: $(grep "^FIGURE refresh_cycles" "$log")"
}

# run_seeds FOLDER [PLUSARGS...]: each test from zeros, then from each random seed
run_seeds() {
  local folder=$1
  shift
  local status=0
  for test in "${tests[@]}"; do
    timeout 300 "$folder/Vtps_tb" +test=$test "$@" +verilator+rand+reset+0 +period_ns=$period \
      > "$folder/${test}_zero.log" 2>&1 || true
    judge "$folder/${test}_zero.log" || status=1
    for seed in "${seeds[@]}"; do
      log=$folder/${test}_seed$seed.log
      timeout 300 "$folder/Vtps_tb" +test=$test "$@" +verilator+rand+reset+2 +verilator+seed+$seed \
        +period_ns=$period > "$log" 2>&1 || true
      judge "$log" || status=1
      same_figures "$folder/${test}_zero.log" "$log" || status=1
    done
  done
  return $status
}

status=0

if ! build_bench "$build/rtl" "${rtl[@]}"; then
  echo "FAIL: bench build, see $build/rtl/build.log"
  exit 1
fi
run_seeds "$build/rtl" || status=1

# the figure comparison must catch a register that the reset misses. the
# planted fault drops the reset of REFRESH_CYCLES, which the first readback
# behind a close then returns. assertions are off here so that only the
# figures decide.
fault=$build/fault_refresh_cycles
mkdir -p "$fault"
sed "s|      refresh_cycles <= 16'd0;||" rtl/tps_registers.sv > "$fault/tps_registers.sv"
if cmp -s rtl/tps_registers.sv "$fault/tps_registers.sv"; then
  echo "FAIL: fault refresh_cycles does not apply"
  status=1
else
  faulted=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/tps_registers.sv ]; then
      faulted+=("$fault/tps_registers.sv")
    else
      faulted+=("$file")
    fi
  done
  if ! build_bench "$fault" "${faulted[@]}"; then
    echo "FAIL: fault bench build, see $fault/build.log"
    status=1
  elif run_seeds "$fault" +verilator+noassert > "$fault/summary.log"; then
    echo "FAIL: fault refresh_cycles passes every seed"
    status=1
  else
    echo "PASS: fault refresh_cycles caught: $(grep -m 1 "^FAIL" "$fault/summary.log")"
  fi
fi

exit $status
