# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# test_mode and scan_en stay free in the flow, so that shift and capture paths are repaired together with the functional ones

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# scan_clk and the functional clocks meet only at the occ and test mux outputs, never in one pattern
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_nb clk_uwb pclk}]
