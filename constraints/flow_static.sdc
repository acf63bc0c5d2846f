# read by the flow's stages after flow.sdc, never by a sign-off mode

# test_mode is held by case analysis in every sign-off mode and is left free in the flow only so that test paths are repaired.
# it never changes while scan_clk pulses, so its clock-gating hold checks against scan_clk at the occ and pclk multiplexer
# gates (about -4.8 ns, a full half period) are not repaired
set_false_path -hold -from [get_ports test_mode] -to [get_clocks scan_clk]
