#!/bin/bash
# scan_shift.sh [--netlist FILE] [DATABASE]: shift through every chain, checked against the database's stitching

fail() {
  echo "$1"
  echo "scan_shift: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
database=$root/build/flow/results/asap7/tps/base/3_place.odb
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    *) database=$(realpath -m "$1"); shift ;;
  esac
done
cd "$root"
[ -f "$database" ] || fail "no database $database"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"

out=build/scan/$(basename ${netlist:-$database} | sed 's/\.[a-z]*$//')
rm -rf $out
mkdir -p $out

# netlist and chain trace
start=$SECONDS
SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -threads 1 -exit tests/scan/netlist.tcl \
  > $out/netlist.log 2>&1 || { tail -n 20 $out/netlist.log; fail "netlist or chain trace failed"; }
grep "^scan trace" $out/netlist.log
[ -n "$netlist" ] || netlist=$out/tps.v

# cell models
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=$(ls $platform/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
  $platform/fakeregfile_128x64.lib $platform/fakeram_256x64.lib) || fail "missing Liberty files"
python3 tests/scan/cell_models.py $out/masters.txt $out/cells.v $libraries || fail "cell models failed"
echo "netlist and models: $((SECONDS - start)) s"

# build and shift
# Icarus keeps four-state values, so a flop that is never loaded shows as unknown at scan_out.
start=$SECONDS
iverilog -g2012 -o $out/sim.vvp -s scan_shift_tb $out/cells.v $netlist tests/scan/scan_shift_tb.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; fail "simulation build failed"; }
echo "simulation build: $((SECONDS - start)) s"

start=$SECONDS
vvp -n $out/sim.vvp +chains=$out/chains.txt > $out/shift.log 2>&1
echo "simulation run: $((SECONDS - start)) s"
grep -E "^(chain|shifted)" $out/shift.log
last=$(grep "^scan_shift:" $out/shift.log | tail -n 1)
case $last in
  "scan_shift: PASS"*) echo "$last" ;;
  "scan_shift: FAIL") echo "$last"; exit 1 ;;
  *) fail "no result from the simulation" ;;
esac
