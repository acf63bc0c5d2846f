#!/usr/bin/env bash
set -euo pipefail

netlist=${1:?usage: gating_activity.sh PROBE_NETLIST OUT_DIR}
out=${2:?usage: gating_activity.sh PROBE_NETLIST OUT_DIR}
threads=${GATING_THREADS:-4}

if [ ! -s "$netlist" ]; then
  echo "gating_activity: probe netlist $netlist is missing or empty" >&2
  exit 1
fi
if ! grep -q "nbrx_gate_probe" "$netlist"; then
  echo "gating_activity: $netlist has no nbrx_gate_probe instance; was synthesis run with GATING_PROBE set?" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)

# verilator build, as the sign-off bench is built
# the netlist replaces the rtl, so only the sram models, the kit cells and the probe model join it
cd "$root"
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module nbrx_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --verilate-jobs "$threads" \
  -I"$root/tb" -I"$root" \
  "$root"/macros/*.sv "$root/sim/kit_cells.sv" "$root/sim/nbrx_gate_probe.sv" "$netlist" "$root/tb/nbrx_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "gating_activity: verilator failed" >&2; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "gating_activity: compile failed" >&2; exit 1; }

# workload run
# the probes append their lines at the end of the run, so an old file would be counted twice
counts="$out/counts.txt"
rm -f "$counts"
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 +gating_counts="$counts" > "$out/workload.log" 2>&1 || {
  tail -20 "$out/workload.log"; echo "gating_activity: workload run failed" >&2; exit 1; }
if ! grep -q "^BENCH PASS" "$out/workload.log"; then
  tail -20 "$out/workload.log"
  echo "gating_activity: the workload run printed no BENCH PASS" >&2
  exit 1
fi
if grep -q "BENCH FAIL" "$out/workload.log"; then
  echo "gating_activity: the workload run printed BENCH FAIL" >&2
  exit 1
fi
if [ ! -s "$counts" ]; then
  echo "gating_activity: the workload run wrote no probe counts to $counts" >&2
  exit 1
fi
echo "gating_activity: $(wc -l < "$counts") probes counted in $out/workload.log"
