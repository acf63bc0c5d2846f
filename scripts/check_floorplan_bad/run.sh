#!/bin/bash
set -u
cd "${PROJECT_DIR:-$(pwd)}"
export PROJECT_DIR=$(pwd)
flow_dir=${FLOW_DIR:-build/flow}
source_odb=${CHECK_ODB:-$flow_dir/stages/5_place.odb}
bad_dir=${BAD_DIR:-build/check_floorplan_bad}
openroad="openroad -no_init -threads ${THREADS:-2} -exit"
mkdir -p "$bad_dir"

CHECK_ODB=$source_odb $openroad scripts/check_floorplan.tcl > "$bad_dir/reference.log" 2>&1

# damage and the message that it must raise
cases=(
  "move_macro|FAIL macros: the fakeram7_64x256 macros stand in 4 columns"
  "swap_pins|FAIL pins: south edge order broken, dfe_i\[4\]"
  "rotate_macro|FAIL macros: .* is oriented MY"
  "high_wire|FAIL routing layers: 1 signal nets have wires above M7"
  "self_loop|FAIL scan: SI of 1 flops still comes from their own output"
  "meta_tail|FAIL scan: chain 0 ends on the synchronizer stage"
  "wrong_clock|FAIL scan: chain 0 belongs to clk_nb, but 1 of its flops"
)

missed=0
for entry in "${cases[@]}"; do
  damage=${entry%%|*}
  message=${entry#*|}
  bad_odb=$bad_dir/$damage.odb
  log=$bad_dir/$damage.log
  if ! DAMAGE=$damage CHECK_ODB=$source_odb BAD_ODB=$bad_odb $openroad scripts/check_floorplan_bad/damage.tcl > "$bad_dir/$damage.damage.log" 2>&1; then
    echo "$damage: could not damage $source_odb, see $bad_dir/$damage.damage.log"
    missed=1
    continue
  fi
  CHECK_ODB=$bad_odb $openroad scripts/check_floorplan.tcl > "$log" 2>&1
  status=$?

  # the message must be new, not one that the undamaged database raises already
  if [ $status -ne 0 ] && grep -q -- "$message" "$log" && ! grep -q -- "$message" "$bad_dir/reference.log"; then
    echo "$damage: rejected as planted ($(grep -m 1 -- "$message" "$log"))"
  else
    echo "$damage: not rejected as planted (exit $status), see $log"
    missed=1
  fi
done

exit $missed
