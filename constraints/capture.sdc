# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# at-speed capture, test logic on
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the whole capture window
set_case_analysis 0 [get_ports scan_en]
# each occ's scan gate took scan_en low at the falling scan_clk edge that began the window and stays shut, so no scan_clk
# edge reaches the fast domains. the timer cannot carry the constant through the negative-edge enable register
set_case_analysis 0 [get_pins {u_occ_nb/u_scan_gate/u_icg/ENA u_occ_uwb/u_scan_gate/u_icg/ENA}]

# with test_mode high the pclk test multiplexer passes only scan_clk, so pclk clocks no register and the apb pins are held by the tester
set_clock_groups -physically_exclusive -group [get_clocks pclk] -group [get_clocks scan_clk]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# a capture pattern pulses only one of the two occs, so no path between the fast domains is exercised; -allow_paths keeps the crossings' own bounds
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk_nb] -group [get_clocks clk_uwb]
