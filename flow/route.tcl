source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/7_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $reports_dir/8_route_drc.rpt -output_maze $stages_dir/8_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10
write_db $stages_dir/8_route.odb
