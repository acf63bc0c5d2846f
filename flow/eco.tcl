source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/8_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics as sign-off extracts them, written by flow/extract.tcl in a session of its own, so that the
# extractor's segments do not stay in this database beside the detailed router
foreach corner {slow fast} {
  read_spef -corner $corner $stages_dir/8_route.spef
}

# port budgets refer to the built tree. the reference register is chosen when the file is read, so it
# is read after the parasitics: before them the scan inputs' reference arrived 13 ps late at FF, and
# this stage read +11.2 ps at a hold endpoint that sign-off read at -1.9 ps (run 08)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
read_sdc $project_dir/constraints/flow_static.sdc
set_propagated_clock [all_clocks]

# with no parasitics source the resizer drops the extracted parasitics for wire-load models (EST-0027)
# and read -0.1 ps where extraction gives -28.3 ps (run 04); as detailed routing it keeps them
est::set_parasitics_src detailed_routing
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# every cell's master and place, and every net's pins, so that what repair touches can be found afterwards
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# repair on extracted wires. the setup margin is small because the parasitics are sign-off's own;
# what remains between the two is the mode constraints against the flow's one constraint set.
# threshold swaps come first: they keep every pin and wire, so the extracted parasitics stay exact and
# nothing is routed again. pin swaps are left out, because the resizer then keeps the old pins' parasitics
# and foresaw +4.6 ps where extraction after routing gave -24.5 ps (run 05). buffering and repair_design
# build their trees along global routes, which a routed database does not have (RSZ-0074)
# an sram clock that leads its clock's latest register by more than 77 ps takes a slower flavour of its buffer,
# which keeps the buffer's outline, pins and wires. the tree stage sets the lead before hold repair and scan
# stitching, which moved clk_nb's latest register later: u_slice[2] led by 80.8 ps once routed (run 13)
set_case_analysis 0 [get_ports {test_mode scan_en}]
set latest [dict create]
foreach clock {clk_nb clk_uwb} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  dict set latest $clock [tcl::mathfunc::max {*}$arrivals]
}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $cell]/clk]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set limit [expr {[dict get $latest $clock] - 77.0}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  foreach flavour {L R} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $limit} break
    set master [get_property $buffer ref_name]
    regsub {_(SL|L)$} $master _$flavour slower
    if {$slower eq $master} break
    replace_cell $buffer $slower
    puts "eco: [get_full_name $cell] clock at [format %.1f $arrival] ps against [format %.1f $limit] ps, [get_full_name $buffer] now $slower"
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

global_route -start_incremental

repair_timing -setup -setup_margin 3.0 -sequence "vt_swap,sizeup"
repair_timing -hold -hold_margin 0.0

# a threshold swap keeps the cell's outline and pin shapes
proc same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if {$shapes ne $twin_shapes} {
      return 0
    }
  }
  return 1
}
set db [ord::get_db]

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set master_before [$db findMaster [lindex [dict get $cells_before $name] 0]]
  if {![same_footprint $master_before [$inst getMaster]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a net is routed again when its pins changed or one of its cells moved or changed outline
set changed_cells {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master_before x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  } elseif {$master_before ne [[$inst getMaster] getName]} {
    if {[same_footprint [$db findMaster $master_before] [$inst getMaster]]} {
      incr swapped
    } else {
      dict set changed_cells $name 1
    }
  }
}
puts "eco: $swapped cells changed threshold voltage in place"
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/8_eco_congestion.rpt

# the timing data is dropped before detailed routing: with the extractor's segments, the parasitics of both
# corners and the timing graph still loaded it reached 49 GB on eight threads and 46.5 GB on four and was
# stopped (run 05). in a session of its own it found millions of violations, most likely from the stored
# guides of the whole design. the router still walks the whole die in every pass, 23 minutes a pass on four
# threads at 39.9 GB (run 16), so it runs on eight
if {$rerouted > 0} {
  repair_antennas -iterations 5
  sta::clear_sta
  set_thread_count 8
  # the router can stop with DRT-1231 on a pin that the repair did not touch, whose net keeps its old wire: that
  # wire goes too, and the router starts again, at most three times
  set attempt 1
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt >= 3} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $pin_name had no access point, wire of [$net getName] removed"
    }
    incr attempt
  }
  check_antennas
}
write_db $stages_dir/8_eco.odb
