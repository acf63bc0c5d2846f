#!/bin/bash
# the stage check must reject constraints that name a missing port and leave a register unclocked
set -u
cd "${PROJECT_DIR:-$(pwd)}"
export PROJECT_DIR=$(pwd)
bad_dir=build/check_stage_bad
mkdir -p "$bad_dir"
{
  cat constraints/func.sdc
  echo 'set_false_path -from [get_ports no_such_port]'
  echo 'set_case_analysis 0 [get_pins u_occ_nb/u_out_or/Y]'
} > "$bad_dir/bad.sdc"
CHECK_MODE=func CHECK_SDC=$PWD/$bad_dir/bad.sdc openroad -no_init -threads "${THREADS:-2}" -exit flow/check_stage.tcl > "$bad_dir/bad.log" 2>&1
status=$?
missed=0
grep -q "get_ports no_such_port matches nothing" "$bad_dir/bad.log" || { echo "check_stage_bad: missing port not reported"; missed=1; }
grep -q "unconstrained endpoint" "$bad_dir/bad.log" || { echo "check_stage_bad: unclocked registers not reported"; missed=1; }
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
  echo "check_stage_bad: FAIL, the stage check passed a bad input"
  exit 1
fi
echo "check_stage_bad: the stage check rejected both planted faults"
