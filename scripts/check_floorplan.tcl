set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set flow_dir $project_dir/[expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/stages/5_place.odb"}]

set violations 0
proc fail {text} {
  incr ::violations
  puts "FAIL $text"
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc bus_pins {base width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# the instance and pin that drive a net, seen through buffers
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# the clock of a flop: the first occ or test mux on the way back through buffers and clock gates
proc clock_domain {net} {
  set roots {u_occ_nb clk_nb u_occ_uwb clk_uwb u_pclk_mux pclk}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set top [lindex [split [$inst getName] /] 0]
    if {[dict exists $roots $top]} {
      return [dict get $roots $top]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# database
if {![file exists $odb_path]} {
  puts "FAIL database $odb_path does not exist"
  exit 1
}
read_db $odb_path
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $odb_path holds no block"
  exit 1
}
set tech [$db getTech]
puts "check_floorplan: $odb_path"

# stage: placed once any standard cell other than a tap has a location
set placed_stage 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" && [$inst isPlaced]} {
    set placed_stage 1
    break
  }
}
puts "stage: [expr {$placed_stage ? "placed" : "floorplan"}]"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
if {$die_w <= 0 || $die_h <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  puts "FAIL die or core area is empty"
  exit 1
}
puts "outline: die [format %.2f $die_w] x [format %.2f $die_h] um, core [um [$core dx]] x [um [$core dy]] um"
if {abs($die_w - 2.0 * $die_h) > 0.54} {
  fail "outline: width [format %.3f $die_w] um is not twice the height [format %.3f $die_h] um within 0.54 um"
}
if {$die_w <= $die_h} {
  fail "outline: the long side must lie south, but the die is [format %.2f $die_w] um wide and [format %.2f $die_h] um high"
}

# utilization
# flops not yet swapped count at the area of their scan twin, because the floorplan is sized for the swapped netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {!$placed_stage && [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization: [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
# the outline has been frozen since the rtl froze at 53%. release 1.1's clock gates took about 1,450 um2 of enable
# multiplexers out of the data path, so its placement reads 49.8% (run 12) against 53% in release 1.0
if {$placed_stage} {
  if {$utilization < 45.0 || $utilization > 62.0} {
    fail "utilization: [format %.1f $utilization]% after placement is outside 45 to 62%"
  }
} elseif {abs($utilization - 53.0) > 2.0} {
  fail "utilization: [format %.1f $utilization]% at the floorplan is not 53 +- 2%"
}

# macros
set macro_count {fakeram7_64x256 6 fakeram7_64x28 1 fakeram7_256x32 1 fakeram_256x64 1}
set macros {}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  dict lappend found $master $inst
  set box [$inst getBBox]
  puts "macro: [$inst getName] $master [$inst getOrient] [$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"
}
dict for {master count} $macro_count {
  set have [expr {[dict exists $found $master] ? [llength [dict get $found $master]] : 0}]
  if {$have != $count} {
    fail "macros: $have of $master, expected $count"
  }
}
foreach master [dict keys $found] {
  if {![dict exists $macro_count $master]} {
    fail "macros: unexpected macro master $master"
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macros: $name is [$inst getPlacementStatus], not placed"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "macros: $name is oriented [$inst getOrient], not R0 with its pins to the west"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name at [um [$box xMin]] [um [$box yMin]] reaches outside the core"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    if {[overlaps [$first getBBox] [$second getBBox]]} {
      fail "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

# correlator columns, two macros each
set columns {}
if {[dict exists $found fakeram7_64x256]} {
  foreach inst [dict get $found fakeram7_64x256] {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
if {[dict size $columns] != 3} {
  fail "macros: the fakeram7_64x256 macros stand in [dict size $columns] columns, expected 3"
}
set west_edge [$core xMin]
foreach x [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $x]
  if {[llength $members] != 2} {
    fail "macros: the column at x [um $x] holds [llength $members] fakeram7_64x256, expected 2"
  }
  set channel [ord::dbu_to_microns [expr {$x - $west_edge}]]
  puts "macros: channel of [format %.2f $channel] um west of the column at x [um $x]"
  if {$channel < 19.0} {
    fail "macros: the channel west of the column at x [um $x] is [format %.2f $channel] um, less than 19 um"
  }
  foreach inst $members {
    set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
  }
}

# survivors and timing engine tables at the north edge
foreach master {fakeram7_64x28 fakeram7_256x32 fakeram_256x64} {
  if {![dict exists $found $master]} continue
  foreach inst [dict get $found $master] {
    set gap [ord::dbu_to_microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap > 1.0} {
      fail "macros: [$inst getName] ends [format %.2f $gap] um below the top of the core, more than 1 um"
    }
  }
}

# keep-outs: no standard cell over a macro or its 2 um halo
set cell_boxes {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
  set box [$cell getBBox]
  lappend cell_boxes [list [$cell getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [ord::microns_to_dbu 2.0]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cell_boxes {
    lassign $cell name cell_x0 cell_y0 cell_x1 cell_y1
    if {$cell_x0 < $x1 && $x0 < $cell_x1 && $cell_y0 < $y1 && $y0 < $cell_y1} {
      lappend intruders $name
    }
  }
  if {[llength $intruders]} {
    fail "keep-out: [llength $intruders] standard cells over [$inst getName] or its halo, for example [join [lrange $intruders 0 2] ", "]"
  }
}

# pins by edge
set edges {south {} west {} north {} east {}}
set pin_box {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [llength [$bpin getBoxes]] == 0 || [$bpin getPlacementStatus] eq "NONE"} {
    fail "pins: $name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  dict set pin_box $name $box
  if {[$box yMin] <= [$die yMin]} {
    dict lappend edges south $name
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend edges west $name
  } elseif {[$box yMax] >= [$die yMax]} {
    dict lappend edges north $name
  } elseif {[$box xMax] >= [$die xMax]} {
    dict lappend edges east $name
  } else {
    fail "pins: $name at [um [$box xMin]] [um [$box yMin]] is on no edge of the die"
  }
}

set south_pins [concat [bus_pins dfe_i 64] [bus_pins dfe_q 64] [bus_pins dfe_strobe 8] \
  [bus_pins frame_data 64] frame_valid frame_ready [bus_pins uwb_time 48] [bus_pins epoch_data 72] epoch_valid epoch_ready \
  [bus_pins hop_chan 48] [bus_pins hop_strobe 8]]
set apb_pins [concat pclk presetn [bus_pins paddr 12] psel penable pwrite [bus_pins pwdata 32] [bus_pins prdata 32] pready pslverr]
set scan_pins [concat scan_clk scan_en test_mode [bus_pins scan_in 16] [bus_pins scan_out 16]]
set expected [dict create south $south_pins west [concat $apb_pins $scan_pins] north {clk_nb rst_nb_n} east {clk_uwb rst_uwb_n}]

dict for {edge names} $expected {
  set have [dict get $edges $edge]
  puts "pins: [llength $have] on the $edge edge, expected [llength $names]"
  foreach name $names {
    if {$name ni $have} {
      if {[$block findBTerm $name] eq "NULL"} {
        fail "pins: $name does not exist"
      } elseif {[dict exists $pin_box $name]} {
        fail "pins: $name is not on the $edge edge"
      }
    }
  }
  foreach name $have {
    if {$name ni $names} {
      fail "pins: $name must not be on the $edge edge"
    }
  }
}

# south order, west to east
set previous ""
foreach name $south_pins {
  if {![dict exists $pin_box $name]} continue
  set box [dict get $pin_box $name]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$previous ne "" && $x <= [lindex $previous 1]} {
    fail "pins: south edge order broken, $name at x [um $x] is not east of [lindex $previous 0] at x [um [lindex $previous 1]]"
  }
  set previous [list $name $x]
}

# west: apb below scan, both below the correlator
set apb_top -1
set scan_bottom -1
set west_top -1
foreach name $apb_pins {
  if {![dict exists $pin_box $name]} continue
  set apb_top [expr {max($apb_top, [[dict get $pin_box $name] yMax])}]
}
foreach name $scan_pins {
  if {![dict exists $pin_box $name]} continue
  set box [dict get $pin_box $name]
  set scan_bottom [expr {$scan_bottom < 0 ? [$box yMin] : min($scan_bottom, [$box yMin])}]
  set west_top [expr {max($west_top, [$box yMax])}]
}
if {$scan_bottom >= 0 && $apb_top >= $scan_bottom} {
  fail "pins: apb pins reach y [um $apb_top], not below the lowest scan pin at y [um $scan_bottom]"
}
set west_top [expr {max($west_top, $apb_top)}]
if {[dict exists $found fakeram7_64x256]} {
  set correlator_bottom [$die yMax]
  foreach inst [dict get $found fakeram7_64x256] {
    set correlator_bottom [expr {min($correlator_bottom, [[$inst getBBox] yMin])}]
  }
  if {$west_top >= $correlator_bottom} {
    fail "pins: west pins reach y [um $west_top], not below the lowest correlator macro at y [um $correlator_bottom]"
  }
}

# routing layers
set top_signal [$tech findLayer M7]
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  set min_name [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set max_name [[$tech findRoutingLayer $max_level] getName]
  puts "routing layers: $min_name-$max_name, stored in the database"
  if {$max_level > [$top_signal getRoutingLevel]} {
    fail "routing layers: signal routing reaches $max_name, above M7"
  }
}

set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} continue
    if {[[$decoder getLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$routed_nets} {
  puts "routing layers: $routed_nets routed signal nets inspected"
  if {[llength $high_nets]} {
    fail "routing layers: [llength $high_nets] signal nets have wires above M7, for example [join [lrange $high_nets 0 2] ", "]"
  }
}

# neither a stored range nor wires on this stage, so the placement script stands for the setting
if {$max_level <= 0 && $routed_nets == 0} {
  set place_script $project_dir/flow/place.tcl
  if {![file exists $place_script]} {
    fail "routing layers: no range in the database and $place_script is missing"
  } else {
    set stream [open $place_script]
    set text [read $stream]
    close $stream
    if {[regexp -line {^\s*set_routing_layers\s.*-signal\s+M2-M7(\s|$)} $text]} {
      puts "routing layers: M2-M7, from set_routing_layers in flow/place.tcl"
    } else {
      fail "routing layers: no range in the database and no set_routing_layers -signal M2-M7 in flow/place.tcl"
    }
  }
}

# power grid: m9 on top, supply pins on m9
if {!$placed_stage && [$block findNet VDD] eq "NULL" && [$block findNet VSS] eq "NULL"} {
  puts "power grid: not built yet, not checked"
} else {
  set top_grid 0
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      fail "power grid: net $supply does not exist"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top_grid [expr {max($top_grid, [$layer getRoutingLevel])}]
        }
      }
    }
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
      fail "power grid: supply pin $supply does not exist"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "M9"} {
      fail "power grid: supply pin $supply has shapes on [expr {[llength $layers] ? $layers : "no layer"}], expected M9 only"
    }
  }
  set top_name [expr {$top_grid ? [[$tech findRoutingLayer $top_grid] getName] : "none"}]
  puts "power grid: top layer $top_name"
  if {$top_name ne "M9"} {
    fail "power grid: top layer is $top_name, expected M9"
  }
}

# scan flops: enable and shift input
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
puts "scan: [llength $scan_flops] scan flops"
if {[llength $scan_flops] == 0} {
  if {$placed_stage} {
    fail "scan: no SDFH or SDFL flops in a placed database"
  } else {
    puts "scan: flops not swapped yet, chains not checked"
  }
}

set bad_enable {}
set floating {}
set foreign {}
set self_fed {}
set chain_head {}
set successors {}
set stitched 0
foreach inst $scan_flops {
  set name [$inst getName]
  if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
    lappend bad_enable $name
  }
  set source [net_source [[$inst findITerm SI] getNet]]
  lassign $source from pin
  if {$source eq {}} {
    lappend floating $name
  } elseif {$from eq "port"} {
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      dict lappend chain_head $chain $inst
      set stitched 1
    } else {
      lappend foreign "$name from port $pin"
    }
  } elseif {$from eq $inst} {
    lappend self_fed $name
  } elseif {$pin eq "QN" && [regexp {^SDF[HL]x} [[$from getMaster] getName]]} {
    dict lappend successors $from $inst
  } else {
    lappend foreign "$name from [$from getName]/$pin"
  }
}
if {[llength $bad_enable]} {
  fail "scan: SE of [llength $bad_enable] flops is not on scan_en, for example [join [lrange $bad_enable 0 2] ", "]"
}
if {[llength $floating]} {
  fail "scan: SI of [llength $floating] flops is not driven, for example [join [lrange $floating 0 2] ", "]"
}
if {$stitched && [llength $self_fed]} {
  fail "scan: SI of [llength $self_fed] flops still comes from their own output, for example [join [lrange $self_fed 0 2] ", "]"
}
if {$stitched && [llength $foreign]} {
  fail "scan: SI of [llength $foreign] flops comes from neither scan_in nor a scan flop, for example [join [lrange $foreign 0 1] ", "]"
}
if {!$stitched && [llength $scan_flops]} {
  puts "scan: chains not stitched yet"
}

# chains from scan_in to scan_out
set chain_domain {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set chain_domain $chain [expr {$chain < 12 ? "clk_nb" : ($chain < 14 ? "clk_uwb" : "pclk")}]
}
set in_chain {}
set lengths {}
if {$stitched} {
  dict for {chain domain} $chain_domain {
    if {![dict exists $chain_head $chain]} {
      fail "scan: chain $chain holds no flop"
      continue
    }
    set heads [dict get $chain_head $chain]
    if {[llength $heads] > 1} {
      fail "scan: scan_in\[$chain\] feeds [llength $heads] flops"
    }
    set inst [lindex $heads 0]
    set length 0
    set wrong_domain {}
    while 1 {
      if {[dict exists $in_chain $inst]} {
        fail "scan: chain $chain meets [$inst getName] a second time"
        break
      }
      dict set in_chain $inst $chain
      incr length
      if {[clock_domain [[$inst findITerm CLK] getNet]] ne $domain} {
        lappend wrong_domain [$inst getName]
      }
      if {![dict exists $successors $inst]} break
      set next [dict get $successors $inst]
      if {[llength $next] > 1} {
        fail "scan: chain $chain branches after [$inst getName] into [llength $next] flops"
      }
      set inst [lindex $next 0]
    }
    dict set lengths $chain $length
    if {[llength $wrong_domain]} {
      fail "scan: chain $chain belongs to $domain, but [llength $wrong_domain] of its flops are clocked otherwise, for example [join [lrange $wrong_domain 0 2] ", "]"
    }
    if {[string match *meta* [$inst getName]]} {
      fail "scan: chain $chain ends on the synchronizer stage [$inst getName]"
    }
    set out_source [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$out_source ne [list $inst QN]} {
      fail "scan: scan_out\[$chain\] is not driven by the last flop [$inst getName] of chain $chain"
    }
  }

  set outside {}
  foreach inst $scan_flops {
    if {![dict exists $in_chain $inst]} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside]} {
    fail "scan: [llength $outside] scan flops are in no chain, for example [join [lrange $outside 0 2] ", "]"
  }

  # lengths per domain
  foreach domain {clk_nb clk_uwb pclk} {
    set counts {}
    dict for {chain length} $lengths {
      if {[dict get $chain_domain $chain] eq $domain} {
        lappend counts $length
      }
    }
    puts "scan: $domain chain lengths $counts"
    if {[llength $counts] && [tcl::mathfunc::max {*}$counts] > 2 * [tcl::mathfunc::min {*}$counts]} {
      fail "scan: $domain chains are unbalanced, from [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
    }
  }
}

# verdict
if {$violations} {
  puts "check_floorplan: $violations violations"
  exit 1
}
puts "PASS check_floorplan: $odb_path"
exit 0
