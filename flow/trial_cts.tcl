source $::env(PROJECT_DIR)/flow/common.tcl
set odb_path [expr {[info exists ::env(TRIAL_ODB)] ? $::env(TRIAL_ODB) : "$stages_dir/5_place.odb"}]
load_stage $odb_path
set block [ord::get_db_block]

# tree roots: the occ output nets, found back from every flop and macro clock pin through buffers and clock gates
set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_pin [$inst findITerm clk]
  } elseif {[string match SDF* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set top [lindex [split [$source getName] /] 0]
    if {$top in {u_occ_nb u_occ_uwb}} {
      dict set roots [$net getName] $top
      break
    }
    set source_master [[$source getMaster] getName]
    if {[string match BUF* $source_master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match ICG* $source_master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
}
dict for {net occ} $roots {
  puts "trial cts: root net $net from $occ"
}
if {![dict size $roots]} {
  error "trial cts: no clock net driven by u_occ_nb or u_occ_uwb"
}

# tree of slvt buffers, routed on m5
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [dict keys $roots] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable
detailed_placement
write_db $stages_dir/trial_cts.odb

# functional constraints again, so that the port budgets refer to the built tree
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay per sink at the slow corner, midway between early and late as the port budgets take it
set arrivals [::clock_arrival::latencies {}]
set lines {}
lappend lines [format "%-8s %7s %7s %9s %9s %9s %9s" clock sinks macros "min ps" "mean ps" "max ps" "skew ps"]
set missing {}
foreach clock {clk_nb clk_uwb} {
  set delays {}
  set macro_count 0
  if {[dict exists $arrivals $clock]} {
    dict for {pin corners} [dict get $arrivals $clock] {
      if {![dict exists $corners slow]} continue
      lappend delays [expr {1e12 * [dict get $corners slow]}]
      if {[string match fakeram* [[[$pin instance] cell] name]]} {
        incr macro_count
      }
    }
  }
  if {![llength $delays]} {
    lappend lines [format "%-8s %7d %7s %9s %9s %9s %9s" $clock 0 - - - - -]
    lappend missing $clock
    continue
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lappend lines [format "%-8s %7d %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $delays] $macro_count $low $mean $high [expr {$high - $low}]]
}

set report [open $reports_dir/trial_cts.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $missing]} {
  error "trial cts: [join $missing " and "] reach no register or macro through a propagated clock"
}
