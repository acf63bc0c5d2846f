#!/bin/bash
# the check must reject a copy of the rtl whose channel epoch valid bits have no reset
set -u
cd "${PROJECT_DIR:-$(pwd)}"
out=${XCHECK_BAD_DIR:-build/xcheck/bad}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

line="      held_valid <= '0;"
if [ "$(grep -cxF "$line" "$out/rtl/nbrx_te.sv")" != 1 ]; then
  echo "xcheck_bad: FAIL, the reset of held_valid is not found exactly once in nbrx_te.sv"
  exit 1
fi
grep -vxF "$line" rtl/nbrx_te.sv > "$out/rtl/nbrx_te.sv"
diff rtl/nbrx_te.sv "$out/rtl/nbrx_te.sv" > "$out/damage.diff"

bash scripts/xcheck.sh --rtl "$out/rtl" --out "$out/run" "$@" > "$out/xcheck.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "xcheck_bad: FAIL, the check passed without the reset of held_valid"
  exit 1
fi

# it must fail on the output, not for another reason
if [ ! -f "$out/run/power_up_known.log" ]; then
  echo "xcheck_bad: FAIL, the check did not run on the damaged copy, see $out/xcheck.log"
  tail -20 "$out/xcheck.log"
  exit 1
fi
for log in "$out"/run/*.log; do
  case $log in *compile*) continue ;; esac
  if ! grep -q "^XCHECK FAIL .*: epoch_valid is unknown" "$log"; then
    echo "xcheck_bad: FAIL, $log does not name epoch_valid"
    exit 1
  fi
done
first=$(grep -h "^XCHECK FAIL" "$out"/run/*.log | head -1)
echo "xcheck_bad: held_valid without reset is rejected in every run, first: $first"
