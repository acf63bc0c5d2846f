source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7

# occ cells under their clock pins
# the pin then drives only the pll-side clock gate and one buffer, which carries the occ's own control flops
set core [$block getCoreArea]
foreach {occ port} {u_occ_nb clk_nb u_occ_uwb clk_uwb} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set port_net [$bterm getNet]
  set control_net [odb::dbNet_create $block ${occ}_control_clk]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] ${occ}_control_buf]
  foreach iterm [$port_net getITerms] {
    if {[string match "*_gate/u_icg" [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $control_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $control_net

  set x [expr {min(max($pin_x, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max($pin_y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  foreach inst [$block getInsts] {
    if {[string match "${occ}/*" [$inst getName]] || [$inst getName] eq "${occ}_control_buf"} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts "cts: $occ placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] under $port"

  # the pll-side gate and the output or drive the trunk to the tree's root, so they get the strongest sizes
  [$block findInst $occ/u_pll_gate/u_icg] swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  [$block findInst $occ/u_out_or] swapMaster [$db findMaster OR2x6_ASAP7_75t_SL]
}

# clock gate clones
# each gate that synthesis inferred is replaced by one clone for every cluster of its flops that a leaf buffer
# would drive, placed at the cluster. on clk_nb and clk_uwb the clones' clock pins stay off the root nets while the
# tree is built, and are hung afterwards at the depth of the leaf buffers, so that gated flops are clocked at the
# same depth as free ones. the tree builder would take them as flops and put them one stage later. pclk has no
# skew target, so its clones are ordinary sinks of its small tree
proc split_cluster {pins size span} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach iterm $pins {
    lappend sorted [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted [lsort -integer -index $axis $sorted]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 0]
  }
  foreach entry [lrange $sorted $half end] {
    lappend second [lindex $entry 0]
  }
  return [concat [split_cluster $first $size $span] [split_cluster $second $size $span]]
}
set cluster_span [ord::microns_to_dbu 40.0]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set gate_clones {}
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[lindex [split [$gate getName] /] 0] in {u_occ_nb u_occ_uwb u_pclk_mux}} continue
  set root_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]

  # placement repair may have buffered the gated net: its buffers go, and their loads count as the gate's
  set loads {}
  set pending [list $gated_net]
  set dead_nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend dead_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
      } else {
        lappend loads $iterm
      }
    }
  }
  set gate_name [$gate getName]
  odb::dbInst_destroy $gate
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
  set index 0
  foreach cluster [split_cluster $loads 20 $cluster_span] {
    set name ${gate_name}_leaf$index
    set clone [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm ENA] connect $enable_net
    [$clone findITerm SE] connect $test_net
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm connect $net
    }
    $clone setLocation [expr {int($sum_x / [llength $cluster])}] [expr {int($sum_y / [llength $cluster])}]
    $clone setPlacementStatus PLACED
    if {[string match u_pclk_mux/* [[[$root_net getFirstOutput] getInst] getName]]} {
      [$clone findITerm CLK] connect $root_net
    } else {
      lappend gate_clones [list $clone $root_net]
    }
    incr index
  }
  incr gate_count
}
puts "cts: $gate_count clock gates replaced by [llength $gate_clones] clones at their flops"
detailed_placement

# the occ stays where it is, so that the tree builder and later repairs start the trunk at the pin
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] /] 0] in {u_occ_nb u_occ_uwb}} {
    $inst setPlacementStatus FIRM
  }
}

# scan enable tree
# placement repair strings the scan enable pins of all scan flops on one chain of about 45 buffers (4.4 ns at the slow
# corner), so the chain is taken out and replaced by a tree of two levels: one buffer per 20 um tile, and one per 4 x 4 tiles
set enable_root [$block findInst scan_en_root]
set enable_net [[$enable_root findITerm Y] getNet]
set enable_buffers {}
set enable_pins {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enable_pins $iterm
    }
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
}
foreach inst $enable_buffers {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
if {![llength $enable_pins]} {
  error "cts: scan_en_root drives no scan enable pin"
}
puts "cts: scan enable chain of [llength $enable_buffers] buffers removed, [llength $enable_pins] pins"

# a buffer at the centroid of the pins that it drives
proc drive_pins {name master pins} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set tile [ord::microns_to_dbu 20.0]
set tiles [dict create]
foreach iterm $enable_pins {
  lassign [$iterm getAvgXY] ok x y
  dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $iterm
}
set regions [dict create]
dict for {key pins} $tiles {
  lassign $key column row
  set leaf [drive_pins scan_en_tile_${column}_${row} BUFx12f_ASAP7_75t_R $pins]
  dict lappend regions [list [expr {$column / 4}] [expr {$row / 4}]] [$leaf findITerm A]
}
dict for {region inputs} $regions {
  lassign $region column row
  set buffer [drive_pins scan_en_region_${column}_${row} BUFx16f_ASAP7_75t_R $inputs]
  [$buffer findITerm A] connect $enable_net
}
puts "cts: scan enable tree of [dict size $regions] region and [dict size $tiles] tile buffers"

# scan_clk buffers
# the pin on the west edge feeds both occ scan gates and the pclk test multiplexer, up to 320 um apart, and the tree builder
# cannot take this net in a second call. so the net is split by hand: a buffer at the pin, one in the middle, one at each occ
# and one at the test multiplexer
proc split_clock {name input loads {x ""} {y ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    $iterm disconnect
    $iterm connect $net
  }
  if {$x eq ""} {
    set x [expr {int($sum_x / [llength $loads])}]
    set y [expr {int($sum_y / [llength $loads])}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
set scan_clock_net [$block findNet scan_clk]
set scan_clock_loads [dict create]
foreach iterm [$scan_clock_net getITerms] {
  dict lappend scan_clock_loads [lindex [split [[$iterm getInst] getName] /] 0] $iterm
}
foreach top {u_occ_nb u_occ_uwb u_pclk_mux} {
  if {![dict exists $scan_clock_loads $top]} {
    error "cts: scan_clk reaches no cell of $top"
  }
}
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set west_net [split_clock scan_clk_west_buf $scan_clock_net [concat {*}[dict values $scan_clock_loads]] \
  [expr {[$core xMin] + 2000}] [$pin_box yMin]]
set mux_net [split_clock scan_clk_mux_buf $west_net [concat {*}[dict values $scan_clock_loads]]]
split_clock scan_clk_nb_buf $mux_net [dict get $scan_clock_loads u_occ_nb]
split_clock scan_clk_uwb_buf $mux_net [dict get $scan_clock_loads u_occ_uwb]

# the test multiplexer gets its own buffer too: driven from the middle of the die, its scan-side clock pins
# saw 85 ps of slew at the typical corner against 60 ps (run 05)
split_clock scan_clk_pclk_buf $mux_net [dict get $scan_clock_loads u_pclk_mux]

# pclk reaches the test multiplexer's clock gate and synchronizer straight from the pin, so it gets a buffer of its own
set pclk_net [$block findNet pclk]
split_clock pclk_buf $pclk_net [$pclk_net getITerms]

# clock trunks ahead of the trees get a repeater every 90 um. the trees' repair leaves clock nets alone, and
# two trunks of about 270 um reached the ECO stage at 330 and 440 ps of slew against 320 ps (run 07): the
# scan_clk wire from the pin's buffer to the middle of the die, and the pclk test multiplexer's wire from its
# pclk gate by the west edge to its output gate among the pclk registers
proc repeat_trunk {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: no clock trunk $net_name"
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1} {
    error "cts: clock trunk $net_name must have one driver and one load"
  }
  set load [lindex $loads 0]
  lassign [$driver getAvgXY] ok from_x from_y
  lassign [$load getAvgXY] ok to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($length / [ord::microns_to_dbu 90.0])}]
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name [string map {/ _} $net_name]_repeater$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] [expr {int($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $load connect $net
  puts "cts: $net_name, [expr {$length / 1000.0}] um, $count repeaters"
}
repeat_trunk scan_clk_west_buf_net
repeat_trunk u_pclk_mux/pclk_branch

# every data, reset and test input gets a buffer of its own at the pin, and whatever the pin drove moves behind it,
# buffers left by synthesis or placement and scan_en_root included, so the integrator's driver sees one known load.
# placement's long-wire buffers count too: left in place, 48 apb pins drove a BUFx16f somewhere along the wire (run
# 12). the clock pins feed only clock gates, registers and buffers
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_nb clk_uwb pclk scan_clk}} continue
  set net [$bterm getNet]
  set logic {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${name}_port_buf]
  set inner [odb::dbNet_create $block ${name}_port_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$bterm getName] buffered at its pin"
}

# every functional output is driven by a buffer of its own at the pin. run 12 left frame_data[39] and [41] on the
# INVx1 behind their gated register, 389 ps of slew at SS against 320 ps once extracted. the scan outputs get theirs
# when the chains are stitched
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${name}_port_buf]
  set inner [odb::dbNet_create $block ${name}_port_net]
  $bterm disconnect
  $bterm connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# tree roots: the nets that leave each occ and the pclk test multiplexer, found back from every register and sram
set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_pin [$inst findITerm clk]
  } elseif {[string match *DF* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} continue
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set top [lindex [split [$source getName] /] 0]
    if {$top in {u_occ_nb u_occ_uwb u_pclk_mux}} {
      dict set roots [$net getName] $top
      break
    }
    if {[string match BUF* [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
}
dict for {net top} $roots {
  puts "cts: tree root $net from $top"
}

# sram clock pins leave the tree while it is built, and are hung on it afterwards
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins [list $inst [$pin getNet]]
  $pin disconnect
}

# slvt buffers, clusters of 20 sinks within 40 um, wires estimated on m5
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [dict keys $roots] \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels

# branch buffers that drive more than eight leaf buffers get siblings, each with up to eight of them by location.
# with the gated flops taken off, clk_uwb's tree is three levels deep, and its level 3 buffers drove 12 to 15 leaf
# buffers over 50 um, 50 ps apart from one another (second trial)
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf* [$inst getName]]} continue
  set leaf_pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf* [[$iterm getInst] getName]]} {
      lappend leaf_pins $iterm
    }
  }
  if {[llength $leaf_pins] <= 8} continue
  set input [[$inst findITerm A] getNet]
  foreach group [lrange [split_cluster $leaf_pins 8 [ord::microns_to_dbu 1000.0]] 1 end] {
    set name [$inst getName]_split$split_count
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm connect $net
    }
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
puts "cts: $split_count branch buffers added beside those that drove more than eight leaf buffers"

# the tree builder puts a branch buffer that falls on a macro at the macro's edge, up to 100 um from its loads
# (clkbuf_6_21_0 of clk_nb sat below the west correlator srams and fed leaves beside them through 140 ps of wire,
# run 06). a buffer with three loads or more is moved to their median, deepest level first, and its dummy
# loads with it. levels that join two branches keep the builder's places
set branch_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} {
    lappend branch_buffers [list $level $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $branch_buffers] {
  set inst [lindex $entry 1]
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {[string match clkload* $load]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 3} continue
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 30.0]} continue
  foreach cell [list $inst {*}$dummies] {
    $cell setLocation $x $y
  }
  puts "cts: [$inst getName] moved from [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] to [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# registers spread wide on one tree net get siblings of its buffer
# the builder's clusters can span more than 60 um, where placement pulls a few registers of one clock toward the
# logic of another, and the clock pin slew limit at the typical corner (60 ps) binds at their far end. the sinks of
# each tree net are split into groups within 60 um (width plus height); the group nearest the buffer stays on it,
# and each other group gets a buffer of the same master, fed from the same net and placed at the group's centre, so
# the sinks keep their depth
set spread_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DF* $master] || [string match ICG* $master]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  set groups [split_cluster $sinks [llength $sinks] [ord::microns_to_dbu 60.0]]
  if {[llength $groups] < 2} continue
  lassign [$inst getLocation] bx by
  set centres {}
  set nearest 0
  set nearest_distance 1e12
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach group $groups centre $centres {
    if {$index == $nearest} {
      incr index
      continue
    }
    set name [$inst getName]_far$index
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] gives [llength $group] of its [llength $sinks] registers to $name at [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]"
    incr spread_count
    incr index
  }
}
puts "cts: $spread_count buffers added beside tree buffers whose registers spread over more than 60 um"

# each sram clock pin gets a buffer of its own beside its pin, so that the pin's load stays off the leaf nets. the
# buffer is fed one level above the nearest leaf buffer, which leads the registers by about one stage and saves the
# macros' inputs part of their 50 ps of hold. where that lead would take the sram out of the skew band, the buffer
# is moved down to the leaf buffer's own feed once the tree is timed (see below)
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match "clkbuf*" [$inst getName]]} continue
    lappend found $inst
    set out [[$inst findITerm Y] getNet]
    lappend found {*}[tree_buffers $out]
  }
  return $found
}
set sram_buffers {}
foreach entry $macro_pins {
  lassign $entry inst root_net
  lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach buffer [tree_buffers $root_net] {
    set out [[$buffer findITerm Y] getNet]
    if {[llength [tree_buffers $out]]} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $pin_x) + abs($by - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer under [$root_net getName] for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  set leaf_feed $feed
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [string match "clkbuf*" [[$parent getInst] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  set name [string map {/ _ \\ "" [ _ ] _ . _} [$inst getName]]_clkbuf
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  $buffer setLocation [expr {int($pin_x) - 4000}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $inst $leaf_feed]
  puts "cts: [$inst getName] clocked from [$feed getName] through $name"
}

# clones at leaf depth
# the clones of one place share a buffer of their own, fed from the net above the nearest leaf buffer's driver, so
# that they sit at the depth of the leaf buffers. hung straight on the leaf buffers' feeds, 38 viterbi clones
# loaded one feed net with 176 fF, and a leaf buffer behind it took 372 ps (first trial)
set leaf_buffers [dict create]
set clones_of_root [dict create]
foreach entry $gate_clones {
  lassign $entry clone root_net
  dict lappend clones_of_root [$root_net getName] [$clone findITerm CLK]
}
set feed_count 0
dict for {root_name clock_pins} $clones_of_root {
  set root_net [$block findNet $root_name]
  set leaves {}
  foreach buffer [tree_buffers $root_net] {
    if {![llength [tree_buffers [[$buffer findITerm Y] getNet]]]} {
      lappend leaves $buffer
    }
  }
  foreach group [split_cluster $clock_pins 8 $cluster_span] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    set best ""
    set best_distance 1e12
    foreach buffer $leaves {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf buffer under $root_name for the clock gate clones at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    set feed [[$best findITerm A] getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      foreach iterm $group {
        $iterm connect $feed
      }
      continue
    }
    set name gate_feed_buf_$feed_count
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    # a group more than 90 um from the driver of that net is fed one level higher, through a repeater halfway, so
    # that it keeps the depth of the free flops. in run 14 the clones of u_apb/u_uwb/clock_gate_4 sat 180 um from
    # clkbuf_2_0_0_uwb_clk. hung straight on its net, their buffers took 358 ps of slew once routed (first pass), and
    # with a repeater on that same net their registers were a stage deep and the clock's latest, 262 ps against
    # the latest free flop's 239 ps (second pass)
    set feed_net [[$driver findITerm A] getNet]
    set feed_driver [$feed_net getFirstOutput]
    if {$feed_driver ne "NULL"} {
      lassign [[$feed_driver getInst] getLocation] fx fy
      set upper_buffer [$feed_driver getInst]
      if {abs($fx - $x) + abs($fy - $y) > [ord::microns_to_dbu 90.0] && [string match clkbuf* [$upper_buffer getName]]} {
        set feed_net [[$upper_buffer findITerm A] getNet]
        lassign [[[$feed_net getFirstOutput] getInst] getLocation] fx fy
        set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] ${name}_repeater]
        set half [odb::dbNet_create $block ${name}_repeater_net]
        $half setSigType CLOCK
        [$repeater findITerm A] connect $feed_net
        [$repeater findITerm Y] connect $half
        $repeater setLocation [expr {($fx + $x) / 2}] [expr {($fy + $y) / 2}]
        $repeater setPlacementStatus PLACED
        puts "cts: $name is far from [$upper_buffer getName], fed from [$feed_net getName] through a repeater [expr {(abs($fx - $x) + abs($fy - $y)) / 2000.0}] um from it"
        set feed_net $half
      }
    }
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr feed_count
  }
}
puts "cts: [llength $gate_clones] clock gate clones hung on $feed_count buffers beside the leaf buffers' drivers"
detailed_placement

# chains stitched again along the built tree, each clock leaf's flops in one run, in the order of the leaves' clock
# arrival, which the timer gives once the constraints are read on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
read_sdc $project_dir/constraints/flow_static.sdc
set_propagated_clock [all_clocks]

# leaf and clone group buffers sized down
# the builder gives every leaf a BUFx24, which spends most of its power on its own output stage: 602 leaf and 125
# group buffers took 17.4 of the clock network's 23.3 mW (run 12). a buffer takes the smallest master whose worst
# load slew at the slow corner stays within 2 ps of the BUFx24's, so the clock pin slew limit keeps its margin
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set resized [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_leaf|gate_feed_buf)} [$inst getName]]} continue
  set original [[$inst getMaster] getName]
  set limit [expr {[load_slew $inst] + 2.0}]
  set kept $original
  foreach master {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    replace_cell [get_cells [$inst getName]] $master
    if {[load_slew $inst] <= $limit} {
      set kept $master
      break
    }
  }
  if {$kept ne [[$inst getMaster] getName]} {
    replace_cell [get_cells [$inst getName]] $kept
  }
  dict incr resized $kept
}
puts "cts: leaf and group buffers by master: $resized"

# sram lead within the skew band
# an sram whose clock would arrive more than 60 ps before its clock's latest register at the slow corner first
# takes a slower buffer, up to 50 ps of pin slew at this corner, and loses its lead only when none of them brings
# it into the band. losing the lead costs a whole stage and a delay cell on most of the sram's inputs. the 20 ps
# kept from the 80 ps band cover the difference between this estimate and extracted wires. the functional mode's
# case analysis is set meanwhile, so that scan_clk's arrivals through the occs don't count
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
set lowered 0
foreach entry $sram_buffers {
  lassign $entry buffer inst leaf_feed
  set pin [get_pins "[$inst getName]/clk"]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set arrival [get_property $pin arrival_max_rise]
  set limit [expr {[dict get $latest $clock] - 60.0}]
  if {$arrival >= $limit} continue
  set cell [get_cells [$buffer getName]]
  set original [get_property $cell ref_name]
  set trimmed ""
  foreach master {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
    replace_cell $cell $master
    if {[get_property $pin slew_max_rise] > 50.0} break
    if {[get_property $pin arrival_max_rise] >= $limit} {
      set trimmed $master
      break
    }
  }
  if {$trimmed ne ""} {
    puts "cts: [$inst getName] at [format %.1f $arrival] ps against [format %.1f $limit] ps, lead kept through $trimmed at [format %.1f [get_property $pin arrival_max_rise]] ps"
    continue
  }
  replace_cell $cell $original
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $leaf_feed
  incr lowered
  puts "cts: [$inst getName] at [format %.1f $arrival] ps against [format %.1f $limit] ps, fed from [$leaf_feed getName] without lead"
}
unset_case_analysis [get_ports {test_mode scan_en}]
if {$lowered} {
  estimate_parasitics -placement
}
source $project_dir/flow/scan_order.tcl
detailed_placement

# port budgets refer to the built tree, so the constraints are read again before repair. the
# parasitics come first: the reference register is chosen when the file is read, and without wires
# it was one whose clock arrives 14 ps after the mean at FF, so hold at the scan inputs went
# unrepaired (run 08)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
read_sdc $project_dir/constraints/flow_static.sdc
set_propagated_clock [all_clocks]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"

# hold buffers go behind the port buffers, so that each data input pin keeps its port buffer as its only load
set port_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_nb clk_uwb pclk scan_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "cts: $port_nets input pin nets kept out of hold repair"

# sram inputs short of hold get one delay cell each
# the macros need 50 ps of hold at every corner. left to the repair, each such pin got a string of small buffers
# (1,938 buffers on sram inputs in release 1.0); the slowest delay cell covers most of it in one stage
set delayed 0
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin slack_min] >= 15.0} continue
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name sram_hold_delay_$delayed
    incr delayed
  }
}
puts "cts: $delayed sram inputs got a delay cell"
repair_timing -hold -hold_margin 15.0
detailed_placement
check_placement -verbose
write_db $stages_dir/6_cts.odb

# skew, worst paths and area at both corners
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
