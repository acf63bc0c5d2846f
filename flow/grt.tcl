source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/6_cts.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# detailed routing threads the sinks of wide nets one after another on m2 and m3, so the resistance to
# their far sinks is about 1.3 times what the global routes give with the platform's values: run 04 read
# -1.0 ps here and -28.3 ps extracted, and with this setting -29.0 ps on the same database. only the slow
# corner changes, so that the hold estimate stays as it was
set_layer_rc -corner slow -layer M2 -resistance 6.010E-02 -capacitance 1.84542E-01
set_layer_rc -corner slow -layer M3 -resistance 4.722E-02 -capacitance 1.53955E-01

# signals on m2 to m7, clock trees from m4 up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets refer to the built tree, read once the wires are known, because the reference register is chosen then
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
read_sdc $project_dir/constraints/flow_static.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# repair with wires as routed, then reroute what moved
# the slew margin covers the estimate's error on long nets. run 14 read 251 ps here at frame_data[37]'s port buffer,
# 81 um from the INVx1 that drives it, and 332 ps once extracted, against 320 ps
repair_design -slew_margin 30 -cap_margin 10
# the margin covers the near-critical endpoints that extraction still read up to 12 ps worse than this
# estimate on run 04, and the wide nets that repair rebuilds without seeing their routed shape
repair_timing -setup -setup_margin 10.0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_repaired.rpt

# antennas before the detailed router sees the wires
repair_antennas -iterations 5
check_placement -verbose
write_guides $stages_dir/7_route.guide
write_db $stages_dir/7_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $reports_dir/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > $reports_dir/7_grt_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
