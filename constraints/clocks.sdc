# units: ps and fF, as in the asap7 liberty

# clock ports
create_clock -name clk_nb -period 1000.0 [get_ports clk_nb]
create_clock -name clk_uwb -period 1001.603 [get_ports clk_uwb]
create_clock -name pclk -period 5000.0 [get_ports pclk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 30.0 [get_clocks clk_nb]
set_clock_uncertainty -setup 30.05 [get_clocks clk_uwb]
set_clock_uncertainty -setup 150.0 [get_clocks pclk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_nb clk_uwb pclk scan_clk}]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram liberty is typical only, so its arcs get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram7_256x32 */fakeram_256x64}]
