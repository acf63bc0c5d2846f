#!/bin/bash
# zero-delay simulation of both occs and the pclk test multiplexer: pulses per pattern, runts and merged pulses
set -u
cd "${PROJECT_DIR:-$(pwd)}"
out=build/occ_sim
mkdir -p "$out"

build() {
  local name=$1 occ=$2
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module nbrx_occ_tb \
    -Mdir "$out/$name" tb/occ/nbrx_occ_tb.sv "$occ" rtl/nbrx_clkmux.sv rtl/nbrx_sync.sv rtl/nbrx_icg.sv sim/kit_cells.sv \
    > "$out/$name.build.log" 2>&1 || { echo "occ_sim: $name does not build, see $out/$name.build.log"; exit 1; }
}

run_all() {
  local name=$1 failed=0
  for idle in low high; do
    for seed in 1 2 3; do
      "$out/$name/Vnbrx_occ_tb" +idle=$idle +verilator+seed+$seed +verilator+rand+reset+2 > "$out/$name.$idle.$seed.log" 2>&1
      if ! grep -q "^TB PASS" "$out/$name.$idle.$seed.log"; then
        failed=1
      fi
    done
  done
  return $failed
}

# the occ as designed
build good rtl/nbrx_occ.sv
if ! run_all good; then
  echo "occ_sim: FAIL, see $out/good.*.log"
  exit 1
fi
echo "occ_sim: both occs and the test multiplexer pass in every scan_en phase, scan_clk idle low and high"

# a scan-gate enable sampled on the rising edge must be caught
sed 's/always_ff @(negedge scan_clk)/always_ff @(posedge scan_clk)/' rtl/nbrx_occ.sv > "$out/occ_rising.sv"
build rising "$out/occ_rising.sv"
if run_all rising; then
  echo "occ_sim: FAIL, a rising-edge scan-gate enable passed"
  exit 1
fi
echo "occ_sim: a rising-edge scan-gate enable is rejected"
