#!/bin/bash
set -u
cd "${PROJECT_DIR:-$(pwd)}"
export PROJECT_DIR=$(pwd)
source_odb=${CHECK_ODB:-build/flow/results/asap7/nbrx/base/6_final.odb}
bad_dir=${BAD_DIR:-build/layout_checks/cells_bad}
openroad="openroad -no_init -threads ${THREADS:-2} -exit"
mkdir -p "$bad_dir"

if [ ! -f "$source_odb" ]; then
  echo "check_cells_bad: $source_odb does not exist"
  exit 1
fi
CHECK_ODB=$source_odb $openroad scripts/check_cells.tcl > "$bad_dir/reference.log" 2>&1

# damage and the message that it must raise
cases=(
  "slvt_swap|FAIL slvt: 4[0-9].[0-9]% of the standard cells are SLVT, above 35%"
  "tall_die|FAIL outline: width .* is not twice the height"
  "turned_die|FAIL outline: the long side must lie south"
  "sparse|FAIL utilization: [1-4][0-9].[0-9]% is outside 53 +- 3%"
  "crowded|FAIL utilization: [5-9][0-9].[0-9]% is outside 53 +- 3%"
  "pin_load|FAIL input pins: presetn loads 2 cells"
)

missed=0
for entry in "${cases[@]}"; do
  damage=${entry%%|*}
  message=${entry#*|}
  bad_odb=$bad_dir/$damage.odb
  log=$bad_dir/$damage.log
  if ! DAMAGE=$damage CHECK_ODB=$source_odb BAD_ODB=$bad_odb $openroad scripts/check_cells_bad/damage.tcl > "$bad_dir/$damage.damage.log" 2>&1; then
    echo "$damage: could not damage $source_odb, see $bad_dir/$damage.damage.log"
    missed=1
    continue
  fi
  CHECK_ODB=$bad_odb $openroad scripts/check_cells.tcl > "$log" 2>&1
  status=$?
  rm -f "$bad_odb"

  # the message must be new, not one that the undamaged database raises already
  if [ $status -ne 0 ] && grep -q -- "$message" "$log" && ! grep -q -- "$message" "$bad_dir/reference.log"; then
    echo "$damage: rejected as planted ($(grep -m 1 -- "$message" "$log"))"
  else
    echo "$damage: not rejected as planted (exit $status), see $log"
    missed=1
  fi
done

exit $missed
