#!/bin/bash
# the netlist checks must reject a netlist whose count[0] clock gate in u_apb.u_nb no longer opens for the reset,
# and the four-state check one in which u_demod.a_step[1] keeps a 1 through the reset and one in which an
# undriven net reaches hop_strobe[5]
set -u
cd "${PROJECT_DIR:-$(pwd)}"
netlist=${NETLIST:-build/flow/results/asap7/nbrx/base/1_2_yosys.v}
out=${XCHECK_BAD_DIR:-build/xcheck/netlist_bad}
damage=${1:-gate}
if [ ! -f "$netlist" ]; then
  echo "xcheck_bad: FAIL, netlist $netlist does not exist (set NETLIST)"
  exit 1
fi
out=$out/$damage
rm -rf "$out"
mkdir -p "$out"

# the proven flop's D cone no longer resets it; the four-state check must find no proof for it
if [ "$damage" = reset ]; then
  python3 scripts/xcheck_bad/reset_damage.py --netlist "$netlist" --out "$out/damaged.v" \
    || { echo "xcheck_bad: FAIL, could not damage $netlist"; exit 1; }
  bash scripts/xcheck.sh --netlist "$out/damaged.v" --out "$out/four_state" > "$out/four_state.log" 2>&1
  status=$?
  grep -E "^xcheck: (built|reset state)" "$out/four_state.log"
  if [ $status -eq 0 ]; then
    echo "xcheck_bad: FAIL, the four-state check passed with a_step[1] kept through the reset"
    exit 1
  fi
  line=$(grep -m 1 -F 'u_demod.a_step[1]$_SDFFE_PP0P_ is x after reset and has no proof' "$out/four_state.log")
  if [ -z "$line" ]; then
    echo "xcheck_bad: FAIL, the four-state check did not reject a_step[1] for want of a proof, see $out/four_state.log"
    tail -5 "$out/four_state.log"
    exit 1
  fi
  echo "xcheck_bad: $(grep -m 1 -F 'u_demod.a_step[1]$_SDFFE_PP0P_: D can be' "$out/four_state.log" | sed 's/^xcheck: //')"
  echo "xcheck_bad: a_step[1] without its reset is rejected, ${line#xcheck: }"
  exit 0
fi

# the hop_strobe flop of channel 5 takes an undriven net into its D after the reset; the four-state check must
# trace the unknown hop strobe to that net and find no proven load on the way
if [ "$damage" = load ]; then
  python3 scripts/xcheck_bad/load_damage.py --netlist "$netlist" --out "$out/damaged.v" \
    || { echo "xcheck_bad: FAIL, could not damage $netlist"; exit 1; }
  bash scripts/xcheck.sh --netlist "$out/damaged.v" --out "$out/four_state" > "$out/four_state.log" 2>&1
  status=$?
  grep -E "^xcheck: (built|reset state|round)" "$out/four_state.log"
  if [ $status -eq 0 ]; then
    echo "xcheck_bad: FAIL, the four-state check passed with an undriven net in the D cone of hop_strobe[5]"
    exit 1
  fi
  line=$(grep -m 1 "^xcheck: FAIL, .*: the unknown output is not traced to proven loads" "$out/four_state.log")
  log=$(echo "$line" | sed -n 's/^xcheck: FAIL, \([a-z_]*\.[ab]\): .*/\1/p')
  if [ -z "$log" ] || ! grep -q "^XCHECK FAIL .*: hop_strobe is unknown" "$out/four_state/$log.log" || \
      ! grep -q "x source input: u_te.g_chan\[5\].u_chan.damage_open" "$out/four_state/dump/$log.trace.log"; then
    echo "xcheck_bad: FAIL, the four-state check did not trace hop_strobe to the undriven net, see $out/four_state.log"
    grep -m 3 "XCHECK FAIL\|xcheck: FAIL" "$out/four_state.log"
    exit 1
  fi
  echo "xcheck_bad: the undriven net in the D cone of hop_strobe[5] is rejected, $log: $(grep -m 1 "^XCHECK FAIL" "$out/four_state/$log.log")"
  exit 0
fi

python3 scripts/xcheck_bad/gate_damage.py --netlist "$netlist" --out "$out/damaged.v" \
  || { echo "xcheck_bad: FAIL, could not damage $netlist"; exit 1; }

# four-state: every run must stop at a read of CORR_UPDATES (0x048), the counter of the count[0] registers
bash scripts/xcheck.sh --netlist "$out/damaged.v" --out "$out/four_state" > "$out/four_state.log" 2>&1
if [ $? -eq 0 ]; then
  echo "xcheck_bad: FAIL, the four-state check passed with the reset kept from the count[0] registers"
  exit 1
fi
rejected=$(grep -c "^[a-z_]*\.[ab]: XCHECK FAIL .*: prdata is unknown .* read of 0x048" "$out/four_state.log")
if [ "$rejected" -ne 8 ]; then
  echo "xcheck_bad: FAIL, $rejected of 8 four-state runs stopped at a read of CORR_UPDATES, see $out/four_state.log"
  grep -m 3 "XCHECK FAIL\|xcheck: FAIL" "$out/four_state.log"
  exit 1
fi
echo "xcheck_bad: four-state check rejects the copy in every run, first: $(grep -m 1 "XCHECK FAIL" "$out/four_state.log" | sed 's/^xcheck: //')"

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
