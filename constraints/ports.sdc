# every port: the radio subsystem's driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# dfe samples in, clk_nb
set nb_outside [at_mean_arrival clk_nb]
set_input_delay {*}$nb_outside -max 400.0 [get_ports {dfe_i[*] dfe_q[*] dfe_strobe[*]}]
set_input_delay {*}$nb_outside -min 0.0 [get_ports {dfe_i[*] dfe_q[*] dfe_strobe[*]}]

# frames out, clk_nb
set_output_delay {*}$nb_outside -max 450.0 [get_ports {frame_data[*] frame_valid}]
set_output_delay {*}$nb_outside -min 0.0 [get_ports {frame_data[*] frame_valid}]
set_input_delay {*}$nb_outside -max 450.0 [get_ports frame_ready]
set_input_delay {*}$nb_outside -min 0.0 [get_ports frame_ready]

# uwb system time in, clk_uwb
set uwb_outside [at_mean_arrival clk_uwb]
set_input_delay {*}$uwb_outside -max 500.0 [get_ports {uwb_time[*]}]
set_input_delay {*}$uwb_outside -min 0.0 [get_ports {uwb_time[*]}]

# slot epochs out, clk_uwb
set_output_delay {*}$uwb_outside -max 500.0 [get_ports {epoch_data[*] epoch_valid}]
set_output_delay {*}$uwb_outside -min 0.0 [get_ports {epoch_data[*] epoch_valid}]
set_input_delay {*}$uwb_outside -max 500.0 [get_ports epoch_ready]
set_input_delay {*}$uwb_outside -min 0.0 [get_ports epoch_ready]

# hop control out, clk_uwb
set_output_delay {*}$uwb_outside -max 400.0 [get_ports {hop_chan[*] hop_strobe[*]}]
set_output_delay {*}$uwb_outside -min 0.0 [get_ports {hop_chan[*] hop_strobe[*]}]

# apb, pclk
set p_outside [at_mean_arrival pclk]
set_input_delay {*}$p_outside -max 2000.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$p_outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$p_outside -max 2000.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$p_outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# scan ports, scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan_outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
