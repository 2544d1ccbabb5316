#!/bin/bash
# Shift a random pattern through every scan chain of a netlist and compare it at scan_out.
# usage: run_scan_shift.sh NETLIST CHAIN_ORDER WORK_DIR
set -euo pipefail
netlist=$1
order=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$netlist" "$order"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
mkdir -p "$work"

# the kit's models are written for its RVT names, and every flavour has the same function
sed -e 's/_ASAP7_75t_[LS]L\?\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
lengths=$(awk 'NF >= 3 { printf "+length%d=%d ", $1, $3 }' "$order")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || { echo "FAIL: $order does not list eight chains"; exit 1; }

verilator --binary --timing -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$root/tests/scan/scan_shift_tb.sv" "$root/tests/scan/scan_cells.v" \
  "$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$models/empty.v" \
  "$root"/macros/fakeregfile_*.sv "$work/netlist.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL: the testbench did not build"; exit 1; }

"$work/obj/scan_shift" $lengths | tee "$work/scan_shift.log"
grep -q '^PASS' "$work/scan_shift.log"
