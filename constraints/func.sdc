# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# functional mode, test logic off
set_case_analysis 0 [get_ports test_mode]
# no shifting in functional mode
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
