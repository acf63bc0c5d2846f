# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# shift and capture both run with test_mode high; scan_en stays free so that its edges into both occs and every scan flop are timed
set_case_analysis 1 [get_ports test_mode]

# with test_mode high the pclk test multiplexer passes only scan_clk, so pclk clocks no register and the apb pins are held by the tester
set_clock_groups -physically_exclusive -group [get_clocks pclk] -group [get_clocks scan_clk]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# the tester holds the functional inputs of both fast domains through shift, and a register behind an occ takes its d input
# on scan_clk only when scan_en is low, which shuts the occ's scan gate first, so these inputs reach no scan_clk capture
set_false_path -from [get_ports {dfe_i[*] dfe_q[*] dfe_strobe[*] frame_ready uwb_time[*] epoch_ready}] -to [get_clocks scan_clk]
