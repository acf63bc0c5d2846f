# asynchronous resets
# each reset port feeds only two-flop reset synchronizers, so the path is bounded and not timed for hold
set_max_delay -ignore_clock_latency 1000.0 -from [get_ports {rst_nb_n rst_uwb_n presetn}]
# hold at a reset synchronizer's first stage has no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_nb_n rst_uwb_n presetn}]

# clk_nb and clk_uwb
# decision records and the nb timebase cross by toggle, synchronizer and held data, or gray code, so one period bounds them
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk_nb] -to [get_clocks clk_uwb]
# the same crossing back: acknowledge toggles
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk_uwb] -to [get_clocks clk_nb]
# the two plls are asynchronous, so hold between them is not a real check
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks clk_uwb]
# asynchronous in this direction too
set_false_path -hold -from [get_clocks clk_uwb] -to [get_clocks clk_nb]

# pclk and the fast clocks
# register requests cross as held data with a synchronized toggle, bounded by one fast period
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks pclk] -to [get_clocks {clk_nb clk_uwb}]
# acknowledges and held read data back to pclk, bounded by one fast period
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks {clk_nb clk_uwb}] -to [get_clocks pclk]
# apb and the plls are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_nb clk_uwb}]
# asynchronous in this direction too
set_false_path -hold -from [get_clocks {clk_nb clk_uwb}] -to [get_clocks pclk]

# scan_clk and the functional clocks
# occ handshakes and static test registers cross through synchronizers, bounded by the faster period
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks scan_clk] -to [get_clocks {clk_nb clk_uwb}]
# the tester clock and the plls are asynchronous
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_nb clk_uwb}]
# in test modes the fast domains' registers also see scan_clk, and their data reaches scan_clk registers only through handshakes and test paths
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks {clk_nb clk_uwb}] -to [get_clocks scan_clk]
# the plls and the tester clock are asynchronous
set_false_path -hold -from [get_clocks {clk_nb clk_uwb}] -to [get_clocks scan_clk]

# scan ports
# scan_in is captured only by shift edges of scan_clk, so its paths to chain heads that a fast clock also reaches get the bound of scan_en below
set_max_delay -ignore_clock_latency 9000.0 -from [get_ports {scan_in[*]}] -to [get_clocks {clk_nb clk_uwb pclk}]
# no hold relation between a tester pin and a pll clock
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_nb clk_uwb pclk}]
# scan_out is sampled only in shift, when every chain runs on scan_clk
set_false_path -from [get_clocks {clk_nb clk_uwb pclk}] -to [get_ports {scan_out[*]}]
# scan_en and test_mode reach the fast domains only through synchronizers or while the pll gates are shut. after scan_en falls
# at 4 ns, the first pll pulse comes no earlier than the scan gate's closing edge at 5 ns, two synchronizer cycles and the
# four-cycle guard, so the paths are bounded at the input delay plus 5 ns
set_max_delay -ignore_clock_latency 9000.0 -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_nb clk_uwb pclk}]
# no hold relation between a tester pin and a pll clock
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_nb clk_uwb pclk}]
