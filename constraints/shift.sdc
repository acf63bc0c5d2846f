# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# shift and capture both run with test_mode high; scan_en stays free so that its edges into both occs and every scan flop are timed
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
