# the flow reads a copy of this file from its results folder, so siblings are found from the project root
set constraints_dir [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints_dir/clocks.sdc

# shift and capture both run with test_mode high; scan_en stays free so that its edges into both occs and every scan flop are timed
set_case_analysis 1 [get_ports test_mode]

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

# the tester holds the functional inputs of both fast domains through shift, and a register behind an occ takes its d input
# on scan_clk only when scan_en is low, which shuts the occ's scan gate first. so these inputs are bounded by one scan_clk
# period, not by the fast clock's
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports {dfe_i[*] dfe_q[*] dfe_strobe[*] frame_ready uwb_time[*] epoch_ready}] -to [get_clocks scan_clk]
# held by the tester, as above
set_false_path -hold -from [get_ports {dfe_i[*] dfe_q[*] dfe_strobe[*] frame_ready uwb_time[*] epoch_ready}] -to [get_clocks scan_clk]
