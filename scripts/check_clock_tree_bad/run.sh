#!/bin/bash
set -u
cd "${PROJECT_DIR:-$(pwd)}"
export PROJECT_DIR=$(pwd)
source_odb=${CHECK_ODB:-build/flow/results/asap7/nbrx/base/6_final.odb}
bad_dir=${BAD_DIR:-build/layout_checks/clock_tree_bad}
openroad="openroad -no_init -threads ${THREADS:-2} -exit"
mkdir -p "$bad_dir"

if [ ! -f "$source_odb" ]; then
  echo "check_clock_tree_bad: $source_odb does not exist"
  exit 1
fi
CHECK_ODB=$source_odb REPORT_DIR=$bad_dir/reference CHECK_MODES="func capture" \
  $openroad scripts/check_clock_tree.tcl > "$bad_dir/reference.log" 2>&1

# damage, mode and two parts of the line that it must raise, with @SINK@ for the damaged pin
cases=(
  "late_sink|func|FAIL clk_nb func: insertion|ps at @SINK@ is above 350.0 ps"
  "early_sink|capture|FAIL clk_uwb capture: skew|ps from @SINK@ to"
  "no_sink|func|FAIL clk_uwb func: the clock reaches no sink through|@SINK@"
  "bypass|capture|FAIL clk_nb capture: 1 sinks are reached without passing u_occ_nb|for example @SINK@"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r damage mode first second <<< "$entry"
  bad_odb=$bad_dir/$damage.odb
  sink_file=$bad_dir/$damage.sink
  log=$bad_dir/$damage.log
  if ! DAMAGE=$damage CHECK_ODB=$source_odb BAD_ODB=$bad_odb SINK_FILE=$sink_file \
      $openroad scripts/check_clock_tree_bad/damage.tcl > "$bad_dir/$damage.damage.log" 2>&1; then
    echo "$damage: could not damage $source_odb, see $bad_dir/$damage.damage.log"
    missed=1
    continue
  fi
  sink=$(cat "$sink_file")
  second=${second//@SINK@/$sink}
  CHECK_ODB=$bad_odb REPORT_DIR=$bad_dir/$damage CHECK_MODES=$mode \
    $openroad scripts/check_clock_tree.tcl > "$log" 2>&1
  status=$?
  rm -f "$bad_odb"

  # the line must be new, not one that the undamaged database raises already
  found=$(grep -F -- "$first" "$log" | grep -F -m 1 -- "$second")
  known=$(grep -F -- "$first" "$bad_dir/reference.log" | grep -F -m 1 -- "$second")
  if [ $status -ne 0 ] && [ -n "$found" ] && [ -z "$known" ]; then
    echo "$damage: rejected as planted ($found)"
  else
    echo "$damage: not rejected as planted (exit $status), see $log"
    missed=1
  fi
done

exit $missed
