#!/bin/bash
# the occ simulation on both occs and the pclk test multiplexer as cut from the netlist
set -u
cd "${PROJECT_DIR:-$(pwd)}"
netlist=${NETLIST:-build/flow/results/asap7/nbrx/base/6_final.v}
out=${OCC_SIM_DIR:-build/gatesim/occ}
if [ ! -f "$netlist" ]; then
  echo "occ_sim_netlist: FAIL, netlist $netlist does not exist (set NETLIST)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
echo "occ_sim_netlist: netlist $netlist"

python3 tb/scan/gate_netlist.py cells --netlist "$netlist" --out "$out/cells" || { echo "occ_sim_netlist: FAIL, no cell models"; exit 1; }

# each block's cells with the ports of its rtl module
cut_block() {
  local module=$1 prefix=$2
  shift 2
  python3 tb/scan/gate_netlist.py cut --netlist "$netlist" --cells "$out/cells/cells.json" \
    --prefix "$prefix" --module "$module" "${@/#/--port=}" --out "$out/$module.v" \
    || { echo "occ_sim_netlist: FAIL, $prefix cannot be cut from the netlist"; exit 1; }
}
cut_block nbrx_occ_nb_netlist u_occ_nb/ pll_clk=clk_nb scan_clk=scan_clk scan_en=scan_en test_mode=test_mode \
  "mask[0]=occ_mask_nb[0]" "mask[1]=occ_mask_nb[1]" "mask[2]=occ_mask_nb[2]" "mask[3]=occ_mask_nb[3]" clk_out=nb_clk
cut_block nbrx_occ_uwb_netlist u_occ_uwb/ pll_clk=clk_uwb scan_clk=scan_clk scan_en=scan_en test_mode=test_mode \
  "mask[0]=occ_mask_uwb[0]" "mask[1]=occ_mask_uwb[1]" "mask[2]=occ_mask_uwb[2]" "mask[3]=occ_mask_uwb[3]" clk_out=uwb_clk
cut_block nbrx_clkmux_netlist u_pclk_mux/ pclk=pclk scan_clk=scan_clk test_mode=test_mode clk_out=p_clk

# one inferred clock gate behind each occ, with the buffers on its CLK and SE legs
python3 tb/scan/gate_netlist.py gates --netlist "$netlist" --cells "$out/cells/cells.json" --out "$out/gates.txt" \
  > "$out/gates.log" 2>&1 || { cat "$out/gates.log"; echo "occ_sim_netlist: FAIL, the clock gates cannot be traced"; exit 1; }
for domain in nb uwb; do
  gate=$(grep -m 1 -E "^[^ ]+ ICG[^ ]* clk=${domain}_clk@u_occ_${domain}/[^ ]* ena=[^ ]+ se=scan_en gclk=[^ ]+ flops=[1-9]" "$out/gates.txt")
  if [ -z "$gate" ]; then
    echo "occ_sim_netlist: FAIL, no inferred clock gate with CLK from u_occ_${domain} and SE on scan_en"
    exit 1
  fi
  name=${gate%% *}
  enable=$(echo "$gate" | sed 's/.* ena=\([^ ]*\) .*/\1/')
  gated=$(echo "$gate" | sed 's/.* gclk=\([^ ]*\) .*/\1/')
  echo "occ_sim_netlist: behind u_occ_${domain}: $(echo "$gate" | cut -d' ' -f1-2,7)"
  python3 tb/scan/gate_netlist.py cut --netlist "$netlist" --cells "$out/cells/cells.json" --prefix "$name" --exact \
    --module nbrx_gate_${domain}_netlist --port=clk=${domain}_clk --port=se=scan_en --port=ena="$enable" --port=gclk="$gated" \
    --out "$out/nbrx_gate_${domain}_netlist.v" || { echo "occ_sim_netlist: FAIL, $name cannot be cut from the netlist"; exit 1; }
done

# the rtl testbench with the cut modules in place of the rtl ones
sed -e 's/^\( *\)nbrx_occ u_occ_nb (/\1nbrx_occ_nb_netlist u_occ_nb (/' \
    -e 's/^\( *\)nbrx_occ u_occ_uwb (/\1nbrx_occ_uwb_netlist u_occ_uwb (/' \
    -e 's/^\( *\)nbrx_clkmux u_mux (/\1nbrx_clkmux_netlist u_mux (/' \
    tb/occ/nbrx_occ_tb.sv > "$out/nbrx_occ_tb.sv"
for module in nbrx_occ_nb_netlist nbrx_occ_uwb_netlist nbrx_clkmux_netlist; do
  if [ "$(grep -c "^ *$module " "$out/nbrx_occ_tb.sv")" -ne 1 ]; then
    echo "occ_sim_netlist: FAIL, the testbench no longer instantiates the block that $module replaces"
    exit 1
  fi
done

build() {
  local name=$1 nb=$2 gate=${3:-$out/nbrx_gate_nb_netlist.v}
  local start=$(date +%s)
  verilator --binary --timing -j "${THREADS:-3}" --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --top-module nbrx_occ_tb \
    +define+GATED -Mdir "$out/$name" "$out/nbrx_occ_tb.sv" "$nb" "$out/nbrx_occ_uwb_netlist.v" "$out/nbrx_clkmux_netlist.v" \
    "$gate" "$out/nbrx_gate_uwb_netlist.v" "$out/cells/cells.v" sim/kit_cells.sv \
    > "$out/$name.build.log" 2>&1 || { echo "occ_sim_netlist: $name does not build, see $out/$name.build.log"; exit 1; }
  echo "occ_sim_netlist: $name built in $(( $(date +%s) - start )) s"
}

# scan_clk idle low and high, three random starts each, up to the first failing run
run_all() {
  local name=$1
  rm -f "$out/$name".low.*.log "$out/$name".high.*.log
  for idle in low high; do
    for seed in 1 2 3; do
      "$out/$name/Vnbrx_occ_tb" +idle=$idle +verilator+seed+$seed +verilator+rand+reset+2 > "$out/$name.$idle.$seed.log" 2>&1
      if ! grep -q "^TB PASS" "$out/$name.$idle.$seed.log"; then
        return 1
      fi
    done
  done
  return 0
}

first_failure() {
  local line
  line=$(grep -h -m 1 -E "^(FAIL|BAD)" "$out/$1".low.*.log "$out/$1".high.*.log 2>/dev/null | head -n 1)
  echo "${line:-no TB PASS}"
}

# the blocks as cut
build netlist "$out/nbrx_occ_nb_netlist.v"
if ! run_all netlist; then
  echo "occ_sim_netlist: FAIL, see $out/netlist.*.log"
  exit 1
fi
grep -h -E "^(functional|shift|capture|pulse positions|runt|gated)" "$out/netlist.low.1.log"
echo "occ_sim_netlist: both occs, the test multiplexer and a clock gate behind each occ pass in every scan_en phase, scan_clk idle low and high"

# damaged copies of the clk_nb occ that must fail
damaged=0

# the scan-gate enable flop clocked on the rising edge
sed 's/^\( *\)DFFLQ\(N*x[0-9]*_ASAP7_75t_[A-Z]*\) \(\\u_occ_nb\/scan_open\)/\1DFFHQ\2 \3/' \
  "$out/nbrx_occ_nb_netlist.v" > "$out/occ_nb_rising.v"
if cmp -s "$out/nbrx_occ_nb_netlist.v" "$out/occ_nb_rising.v"; then
  echo "occ_sim_netlist: FAIL, no falling-edge scan_open flop in u_occ_nb to damage"
  exit 1
fi
build rising "$out/occ_nb_rising.v"
if run_all rising; then
  echo "occ_sim_netlist: FAIL, a rising-edge scan-gate enable flop passed"
  damaged=1
else
  echo "occ_sim_netlist: a rising-edge scan-gate enable flop is rejected ($(first_failure rising))"
fi

# the first and last inputs of the gate that drives the pll gate's enable flop swapped
python3 - "$out/nbrx_occ_nb_netlist.v" "$out/occ_nb_swapped.v" <<'EOF' || { echo "occ_sim_netlist: FAIL, no gate to swap in u_occ_nb"; exit 1; }
import re
import sys
lines = open(sys.argv[1]).read().split("\n")
flop = next(line for line in lines if "u_occ_nb/pll_open" in line)
data = re.search(r"\.D\((\w+)\)", flop).group(1)

# buffers between the gate and the flop are passed
while True:
    index = next(i for i, line in enumerate(lines) if re.search(rf"\.Y\({data}\)", line))
    pins = re.findall(r"\.(\w+)\((\w+)\)", lines[index])
    inputs = [pin for pin in pins if pin[0] != "Y"]
    if len(inputs) != 1:
        break
    data = inputs[0][1]
if len(inputs) < 2:
    sys.exit(1)
first, last = inputs[0], inputs[-1]
line = lines[index].replace(f".{first[0]}({first[1]})", ".FIRST").replace(f".{last[0]}({last[1]})", ".LAST")
lines[index] = line.replace(".FIRST", f".{first[0]}({last[1]})").replace(".LAST", f".{last[0]}({first[1]})")
print(f"occ_sim_netlist: swapped {first[0]} and {last[0]} of {lines[index].split()[1]}")
open(sys.argv[2], "w").write("\n".join(lines))
EOF
build swapped "$out/occ_nb_swapped.v"
if run_all swapped; then
  echo "occ_sim_netlist: FAIL, a gate with swapped inputs passed"
  damaged=1
else
  echo "occ_sim_netlist: a gate with swapped inputs is rejected ($(first_failure swapped))"
fi
# the mask pins taken in reverse order
sed -e 's/^\( *assign \w* = mask\[\)\([0-3]\)\];$/\1@\2];/' \
    -e 's/mask\[@0\]/mask[3]/; s/mask\[@1\]/mask[2]/; s/mask\[@2\]/mask[1]/; s/mask\[@3\]/mask[0]/' \
  "$out/nbrx_occ_nb_netlist.v" > "$out/occ_nb_reversed.v"
if [ "$(diff "$out/nbrx_occ_nb_netlist.v" "$out/occ_nb_reversed.v" | grep -c '^> *assign .* = mask\[')" -ne 4 ]; then
  echo "occ_sim_netlist: FAIL, the four mask pins of u_occ_nb were not found to reverse"
  exit 1
fi
build reversed "$out/occ_nb_reversed.v"
if run_all reversed; then
  echo "occ_sim_netlist: FAIL, mask pins taken in reverse order passed"
  damaged=1
else
  echo "occ_sim_netlist: mask pins taken in reverse order are rejected ($(first_failure reversed))"
fi

# the clock gate behind u_occ_nb with its enable inverted
sed 's/^\( *assign \w* = \)ena;$/\1~ena;/' "$out/nbrx_gate_nb_netlist.v" > "$out/gate_nb_inverted.v"
if [ "$(diff "$out/nbrx_gate_nb_netlist.v" "$out/gate_nb_inverted.v" | grep -c '^> *assign .* = ~ena;')" -ne 1 ]; then
  echo "occ_sim_netlist: FAIL, the enable of the clock gate behind u_occ_nb was not found to invert"
  exit 1
fi
build inverted "$out/nbrx_occ_nb_netlist.v" "$out/gate_nb_inverted.v"
if run_all inverted; then
  echo "occ_sim_netlist: FAIL, a clock gate with its enable inverted passed"
  damaged=1
else
  echo "occ_sim_netlist: a clock gate with its enable inverted is rejected ($(first_failure inverted))"
fi
exit $damaged
