#!/bin/bash
# zero-delay scan shift simulation of the netlist through all sixteen chains
set -u
cd "${PROJECT_DIR:-$(pwd)}"
netlist=${NETLIST:-build/flow/results/asap7/nbrx/base/6_final.v}
out=${SCAN_SIM_DIR:-build/gatesim/scan}
jobs=${THREADS:-3}
if [ ! -f "$netlist" ]; then
  echo "scan_sim: FAIL, netlist $netlist does not exist (set NETLIST)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
echo "scan_sim: netlist $netlist"

# cell models and the chains as wired
python3 tb/scan/gate_netlist.py cells --netlist "$netlist" --out "$out/cells" || { echo "scan_sim: FAIL, no cell models"; exit 1; }
python3 tb/scan/gate_netlist.py chains --netlist "$netlist" --cells "$out/cells/cells.json" --out "$out/chains.svh" --members "$out/chains.txt" \
  | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "scan_sim: FAIL, the chains could not be traced"; exit 1; }

# inferred clock gates, which only their SE opens in shift
python3 tb/scan/gate_netlist.py gates --netlist "$netlist" --cells "$out/cells/cells.json" --out "$out/gates.txt" \
  | tee "$out/gates.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "scan_sim: FAIL, the clock gates could not be traced"; exit 1; }

# build without c++ optimization, because -Os doubles the build of the whole netlist to save half a minute of run
start=$(date +%s)
verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O0 \
  --top-module nbrx_scan_tb -Mdir "$out/obj" -I"$out" \
  tb/scan/nbrx_scan_tb.sv "$netlist" "$out/cells/cells.v" sim/kit_cells.sv macros/*.sv \
  > "$out/build.log" 2>&1 || { echo "scan_sim: FAIL, the netlist does not build, see $out/build.log"; exit 1; }
built=$(date +%s)
echo "scan_sim: built in $((built - start)) s"

# shift from a random start
timeout 3600 "$out/obj/Vnbrx_scan_tb" +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "^(chain|shifted|netlist)" "$out/run.log"
echo "scan_sim: ran in $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q "^TB PASS$" "$out/run.log"; then
  echo "scan_sim: FAIL (exit $status), see $out/run.log"
  exit 1
fi
echo "scan_sim: PASS, every chain shifts as wired"
