#!/bin/bash
# zero-delay simulation of both occs and the pclk test multiplexer: pulses and their positions per pattern, runts and merged pulses
set -u
cd "${PROJECT_DIR:-$(pwd)}"
out=build/occ_sim
mkdir -p "$out"

build() {
  local name=$1 occ=$2
  verilator --binary --timing -j "${THREADS:-4}" --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module nbrx_occ_tb \
    -Mdir "$out/$name" tb/occ/nbrx_occ_tb.sv "$occ" rtl/nbrx_clkmux.sv rtl/nbrx_sync.sv rtl/nbrx_icg.sv sim/kit_cells.sv \
    > "$out/$name.build.log" 2>&1 || { echo "occ_sim: $name does not build, see $out/$name.build.log"; exit 1; }
}

# stops at the first failing run, which is all that a damaged copy needs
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

# the occ as designed
build good rtl/nbrx_occ.sv
if ! run_all good; then
  echo "occ_sim: FAIL, see $out/good.*.log"
  exit 1
fi
grep -h -E "^(capture|pulse positions|runt)" "$out/good.low.1.log"
echo "occ_sim: both occs and the test multiplexer pass in every scan_en phase, scan_clk idle low and high"

# a scan-gate enable sampled on the rising edge must be caught
sed 's/always_ff @(negedge scan_clk)/always_ff @(posedge scan_clk)/' rtl/nbrx_occ.sv > "$out/occ_rising.sv"
build rising "$out/occ_rising.sv"
if run_all rising; then
  echo "occ_sim: FAIL, a rising-edge scan-gate enable passed"
  exit 1
fi
echo "occ_sim: a rising-edge scan-gate enable is rejected ($(first_failure rising))"

# mask bits applied in reverse order must be caught
sed -e 's/mask\[\([0-3]\)\];/mask[@\1];/' -e 's/mask\[@0\]/mask[3]/; s/mask\[@1\]/mask[2]/; s/mask\[@2\]/mask[1]/; s/mask\[@3\]/mask[0]/' \
  rtl/nbrx_occ.sv > "$out/occ_reversed.sv"
if [ "$(diff rtl/nbrx_occ.sv "$out/occ_reversed.sv" | grep -c '^>.*pll_open <= mask\[')" -ne 4 ]; then
  echo "occ_sim: FAIL, the four mask steps of the sequencer were not found to reverse"
  exit 1
fi
build reversed "$out/occ_reversed.sv"
if run_all reversed; then
  echo "occ_sim: FAIL, mask bits applied in reverse order passed"
  exit 1
fi
echo "occ_sim: mask bits applied in reverse order are rejected ($(first_failure reversed))"
