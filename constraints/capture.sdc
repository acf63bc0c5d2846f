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

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# the tester holds the apb inputs through scan test, and pclk reaches no register behind the test multiplexer, so the inputs
# are bounded by one scan_clk period and have no hold relation to it
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports {paddr[*] psel penable pwrite pwdata[*]}] -to [get_clocks scan_clk]
# held by the tester, as above
set_false_path -hold -from [get_ports {paddr[*] psel penable pwrite pwdata[*]}] -to [get_clocks scan_clk]
# the tester does not sample the apb outputs in scan test, so they get the same bound
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks scan_clk] -to [get_ports {prdata[*] pready pslverr}]
# not sampled, as above
set_false_path -hold -from [get_clocks scan_clk] -to [get_ports {prdata[*] pready pslverr}]

# a capture pattern pulses only one of the two occs, so no path between the fast domains is exercised; -allow_paths keeps the crossings' own bounds
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk_nb] -group [get_clocks clk_uwb]
