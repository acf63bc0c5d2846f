#!/bin/bash
# the scan simulation must reject a chain fed from another chain, a chain tied low, a flop left out of its chain
# and a clock gate left closed in shift
set -u
cd "${PROJECT_DIR:-$(pwd)}"
netlist=${NETLIST:-build/flow/results/asap7/nbrx/base/6_final.v}
bad_dir=${SCAN_SIM_BAD_DIR:-build/gatesim/scan_bad}
if [ ! -f "$netlist" ]; then
  echo "scan_sim_bad: FAIL, netlist $netlist does not exist (set NETLIST)"
  exit 1
fi
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# chains of the netlist as given, and the damaged copies
python3 tb/scan/gate_netlist.py cells --netlist "$netlist" --out "$bad_dir/cells" > "$bad_dir/cells.log" 2>&1 \
  && python3 tb/scan/gate_netlist.py chains --netlist "$netlist" --cells "$bad_dir/cells/cells.json" \
       --out "$bad_dir/chains.svh" --members "$bad_dir/chains.txt" > "$bad_dir/chains.log" 2>&1 \
  && python3 tb/scan/gate_netlist.py gates --netlist "$netlist" --cells "$bad_dir/cells/cells.json" \
       --out "$bad_dir/gates.txt" > "$bad_dir/gates.log" 2>&1 \
  || { echo "scan_sim_bad: FAIL, could not trace $netlist, see $bad_dir"; exit 1; }

# the clock gate of the corr_update counter in u_apb.u_nb
gate=$(grep -m 1 -E " u_apb/u_nb/count\[0\]\[0\]\\$" "$bad_dir/gates.txt" | cut -d' ' -f1)
if [ -z "$gate" ]; then
  echo "scan_sim_bad: FAIL, no clock gate in front of u_apb/u_nb/count[0] in $bad_dir/gates.txt"
  exit 1
fi
python3 scripts/scan_sim_bad/damage.py --netlist "$netlist" --members "$bad_dir/chains.txt" \
  --cross 3 8 --tie 10 --bypass 13 --linked "$bad_dir/linked.v" --skipped "$bad_dir/skipped.v" \
  --gate "$gate" --ungated "$bad_dir/ungated.v" \
  || { echo "scan_sim_bad: FAIL, could not damage $netlist, see $bad_dir"; exit 1; }

# chains that hold a flop behind that gate
gated_chains=$(grep -m 1 "^$gate " "$bad_dir/gates.txt" | cut -d' ' -f8- | tr ' ' '\n' \
  | awk 'NR == FNR { behind[$1] = 1; next } ($3 in behind) { print $1 }' - "$bad_dir/chains.txt" | sort -un)
bypassed_length=$(( $(grep -c "^13 " "$bad_dir/chains.txt") - 1 ))

missed=0
expect() {
  local log=$1 pattern=$2 fault=$3
  if grep -q -E -- "$pattern" "$log"; then
    echo "scan_sim_bad: $fault: $(grep -m 1 -E -- "$pattern" "$log" | tr -s ' ')"
  else
    echo "scan_sim_bad: $fault: not rejected as planted, see $log"
    missed=1
  fi
}

NETLIST=$bad_dir/linked.v SCAN_SIM_DIR=$bad_dir/linked bash scripts/scan_sim.sh > "$bad_dir/linked.log" 2>&1
status=$?
expect "$bad_dir/linked.log" "^chain  3: .*FAIL.*no delayed copy of scan_in" "chain 3 fed from chain 8"
expect "$bad_dir/linked.log" "^chain 10: .*FAIL.*stuck at" "chain 10 tied low"
passed=$(grep -c -E "^chain +[0-9]+: .*: pass$" "$bad_dir/linked.log")
if [ $status -eq 0 ] || [ "$passed" -ne 14 ]; then
  echo "scan_sim_bad: the linked copy exits $status with $passed of 14 undamaged chains passing, see $bad_dir/linked.log"
  missed=1
fi

NETLIST=$bad_dir/skipped.v SCAN_SIM_DIR=$bad_dir/skipped bash scripts/scan_sim.sh > "$bad_dir/skipped.log" 2>&1
status=$?
expect "$bad_dir/skipped.log" "^chain 13: simulated $bypassed_length flops, .*netlist $bypassed_length flops," "chain 13 one flop shorter"
expect "$bad_dir/skipped.log" "^chains: scan flops in no chain: 1," "the flop left out"
if [ $status -eq 0 ]; then
  echo "scan_sim_bad: the skipped copy passes, see $bad_dir/skipped.log"
  missed=1
fi

NETLIST=$bad_dir/ungated.v SCAN_SIM_DIR=$bad_dir/ungated bash scripts/scan_sim.sh > "$bad_dir/ungated.log" 2>&1
status=$?
for chain in $gated_chains; do
  expect "$bad_dir/ungated.log" "^chain +$chain: .*FAIL" "SE of $gate tied low, chain $chain"
done
failing=$(grep -c -E "^chain +[0-9]+: .*FAIL" "$bad_dir/ungated.log")
if [ $status -eq 0 ] || [ -z "$gated_chains" ] || [ "$failing" -ne "$(echo $gated_chains | wc -w)" ]; then
  echo "scan_sim_bad: the ungated copy exits $status with $failing failing chains, gated chains ${gated_chains:-none}, see $bad_dir/ungated.log"
  missed=1
fi

if [ $missed -ne 0 ]; then
  echo "scan_sim_bad: FAIL, the scan simulation passed a damaged netlist"
  exit 1
fi
echo "scan_sim_bad: the scan simulation rejected every planted fault"
