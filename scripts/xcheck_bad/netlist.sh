#!/bin/bash
# the two-state netlist check must reject a netlist whose count[0] clock gate in u_apb.u_nb no longer opens for the reset
set -u
cd "${PROJECT_DIR:-$(pwd)}"
netlist=${NETLIST:-build/flow/results/asap7/nbrx/base/1_2_yosys.v}
out=${XCHECK_BAD_DIR:-build/xcheck/netlist_bad}
if [ ! -f "$netlist" ]; then
  echo "xcheck_bad: FAIL, netlist $netlist does not exist (set NETLIST)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

python3 scripts/xcheck_bad/gate_damage.py --netlist "$netlist" --out "$out/damaged.v" \
  || { echo "xcheck_bad: FAIL, could not damage $netlist"; exit 1; }

bash scripts/xcheck.sh --netlist "$out/damaged.v" --two-state --out "$out/run" > "$out/xcheck.log" 2>&1
status=$?
grep -E "^xcheck: (built|ran)" "$out/xcheck.log"
if [ $status -eq 0 ]; then
  echo "xcheck_bad: FAIL, the check passed with the reset kept from the count[0] registers"
  exit 1
fi

# it must fail on a read of the counter, not for another reason
if ! grep -q "^xcheck: built" "$out/xcheck.log"; then
  echo "xcheck_bad: FAIL, the check did not run on the damaged copy, see $out/xcheck.log"
  tail -20 "$out/xcheck.log"
  exit 1
fi
rejected=$(grep -c "XCHECK FAIL: the outputs depend" "$out/xcheck.log")
reads=$(grep -A 2 "XCHECK FAIL: the outputs depend" "$out/xcheck.log" | grep -c ":   [<>] pclk .* prdata ")
if [ "$rejected" -ne 4 ] || [ "$reads" -ne 8 ]; then
  echo "xcheck_bad: FAIL, $rejected of 4 runs rejected, $reads of 8 first differences on prdata, see $out/xcheck.log"
  exit 1
fi
echo "xcheck_bad: the count[0] gate without its reset is rejected in every run, first: $(grep -m 1 -A 2 "XCHECK FAIL: the outputs depend" "$out/xcheck.log" | tail -2 | tr -s ' ' | paste -sd ' ')"
