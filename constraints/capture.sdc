# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# at-speed capture, test logic on
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the whole capture window
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# a capture pattern pulses only one of the two occs, so no path between the fast domains is exercised; -allow_paths keeps the crossings' own bounds
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk_nb] -group [get_clocks clk_uwb]
