read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set damage $::env(DAMAGE)

set rams {}
foreach inst [$block getInsts] {
  dict lappend rams [[$inst getMaster] getName] $inst
}

switch $damage {
  move_macro {
    # 6 um west, into the channel and out of its column
    set inst [lindex [dict get $rams fakeram7_64x256] 0]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
    $inst setPlacementStatus $status
    puts "damage: moved [$inst getName] 6 um west"
  }
  swap_pins {
    set boxes {}
    foreach name {dfe_i[3] dfe_i[4]} {
      set bpin [lindex [[$block findBTerm $name] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      lappend boxes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    lassign $boxes first second
    odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
    odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
    puts "damage: swapped dfe_i\[3\] and dfe_i\[4\]"
  }
  rotate_macro {
    set inst [lindex [dict get $rams fakeram_256x64] 0]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus $status
    puts "damage: mirrored [$inst getName] to MY, pins facing east"
  }
  high_wire {
    # an m8 stub on one signal net stands for a route above the limit
    set net [$block findNet {scan_in[0]}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint 20000 20000
    $encoder addPoint 40000 20000
    $encoder end
    puts "damage: m8 wire on [$net getName]"
  }
  self_loop {
    set head [[lindex [[$block findNet {scan_in[0]}] getITerms] 0] getInst]
    set si [$head findITerm SI]
    $si disconnect
    $si connect [[$head findITerm QN] getNet]
    puts "damage: [$head getName] shifts from its own output"
  }
  meta_tail {
    set inst [[[[$block findBTerm {scan_out[0]}] getNet] getFirstOutput] getInst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
      set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    $inst rename [$inst getName]_meta
    puts "damage: renamed the last flop of chain 0 to [$inst getName]"
  }
  wrong_clock {
    set head [[lindex [[$block findNet {scan_in[0]}] getITerms] 0] getInst]
    set clock [$head findITerm CLK]
    set uwb_net [[[lindex [dict get $rams fakeram_256x64] 0] findITerm clk] getNet]
    $clock disconnect
    $clock connect $uwb_net
    puts "damage: [$head getName] clocked from [$uwb_net getName]"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(BAD_ODB)
