source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/4_scan.odb
set block [ord::get_db_block]

# no signal above m7
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area

# scan chains by location: twelve in clk_nb, two in clk_uwb, two in pclk with the occ masks in the last
# a flop's domain is the occ or test multiplexer found back through clock gates and placement buffers
set domain_of {u_occ_nb nb u_occ_uwb uwb u_pclk_mux p}
set flops [dict create nb {} uwb {} p {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set source [lindex [split [$driver getName] /] 0]
    set master [[$driver getMaster] getName]
    if {[dict exists $domain_of $source]} break
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {![dict exists $domain_of $source]} {
    error "scan: [$inst getName] is clocked from $source, which is no domain root"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of $source] [list $inst $x $y]
}

# each domain is cut into vertical strips and walked as a snake, so that neighbours in a chain sit side by side
set chains {}
foreach {domain count} {nb 12 uwb 2 p 2} {
  set members [lsort -real -index 1 [dict get $flops $domain]]
  set total [llength $members]
  if {$domain eq "p"} {
    set masks {}
    set others {}
    foreach member $members {
      if {[string match *occ_mask* [[lindex $member 0] getName]]} {
        lappend masks $member
      } else {
        lappend others $member
      }
    }
    set members [concat $others $masks]
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lsort -real -index 2 [lrange $members $first $last]]
    if {$chain % 2} {
      set strip [lreverse $strip]
    }
    lappend chains $strip
  }
}

set index 0
foreach chain $chains {
  set count [llength $chain]

  # no chain may end on a synchronizer's first stage, because its output is sampled asynchronously
  set tail [lindex $chain end 0]
  if {[string match *meta* [$tail getName]] && $count > 1} {
    set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
  }

  set previous [$block findNet "scan_in\[$index\]"]
  foreach member $chain {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  $out_bterm disconnect
  $out_bterm connect $previous
  puts "scan: chain $index has $count flops"
  incr index
}

# electrical repair, legal placement and setup repair at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
write_db $stages_dir/5_place.odb

# placed timing in the functional mode at the slow corner
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $reports_dir/5_place_setup.rpt
report_worst_slack -max
foreach clock {clk_nb clk_uwb} {
  report_checks -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 1 -format end
}
report_tns
report_design_area
