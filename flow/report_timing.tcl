source $::env(PROJECT_DIR)/flow/common.tcl
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$stages_dir/5_place.odb"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
read_db $odb
source $platform_dir/setRC.tcl

set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

# once the trees are built, port budgets refer to them and clocks are propagated. the parasitics come
# first, because the reference register is chosen when the constraints are read
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clkbuf_0_nb_clk] ne "NULL"}]
read_sdc $project_dir/constraints/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set report $reports_dir/[file rootname [file tail $odb]]_$mode.rpt

# worst paths per clock at the slow corner, hold at the fast one
set out [open $report w]
puts $out "mode $mode, [file tail $odb], $parasitics parasitics"
close $out
foreach clock {clk_nb clk_uwb pclk scan_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -to [get_clocks $clock] -corner fast -group_path_count 3 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} >> $report

# the scan_en edge that closes each occ's scan gate
if {$mode eq "shift"} {
  report_checks -path_delay max -from [get_ports scan_en] -through [get_pins -hierarchical *u_occ_*/scan_open*/D] -format full_clock_expanded >> $report
}

puts "timing: $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {clk_nb clk_uwb} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -corner slow] 0]
  if {$path ne ""} {
    puts [format "timing: %s worst setup slack at slow corner %.1f ps" $clock [expr {[$path slack] * 1e12}]]
  }
}
