read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set damage $::env(DAMAGE)

# the occ whose output drives a net, seen back through buffers and clock gates
proc tree_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set top [lindex [split [$inst getName] /] 0]
    if {$top in {u_occ_nb u_occ_uwb}} {
      return $top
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

# scan flops on one tree, other than those that the occ output drives itself
proc tree_flops {occ} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [tree_root $net] ne $occ} continue
    lappend flops $inst
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sta spells the pin without the escapes of the database
proc sink_name {inst pin} {
  return [string map {\\ ""} [$inst getName]]/$pin
}

set sink ""
switch $damage {
  late_sink {
    # one clk_nb flop behind sixteen buffers at the far corner of the die
    set flop [lindex [tree_flops u_occ_nb] 0]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    lassign [center $flop] x y
    set die [$block getDieArea]
    set far_x [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? [$die xMax] - 2000 : [$die xMin] + 2000}]
    set far_y [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? [$die yMax] - 2000 : [$die yMin] + 2000}]
    $clock_pin disconnect
    set master [$db findMaster BUFx2_ASAP7_75t_SL]
    for {set stage 0} {$stage < 16} {incr stage} {
      set buffer [odb::dbInst_create $block $master damage_late_buf_$stage]
      $buffer setLocation $far_x $far_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block damage_late_net_$stage]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    set sink [sink_name $flop CLK]
  }
  early_sink {
    # the clk_uwb flop nearest the occ, taken straight from the occ output
    set gate [$block findInst u_occ_uwb/u_out_or]
    lassign [center $gate] occ_x occ_y
    set nearest ""
    foreach flop [tree_flops u_occ_uwb] {
      lassign [center $flop] x y
      set distance [expr {abs($x - $occ_x) + abs($y - $occ_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    set flop [lindex $nearest 1]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$gate findITerm Y] getNet]
    set sink [sink_name $flop CLK]
  }
  no_sink {
    # the clk_uwb tree loses its driver
    set output [[$block findInst u_occ_uwb/u_out_or] findITerm Y]
    $output disconnect
    set sink u_occ_uwb
  }
  bypass {
    # one clk_nb flop on the clock port net, ahead of the occ
    set flop [lindex [tree_flops u_occ_nb] end]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk_nb] getNet]
    set sink [sink_name $flop CLK]
  }
  default {
    error "unknown damage $damage"
  }
}

puts "damage: $damage at $sink"
set stream [open $::env(SINK_FILE) w]
puts $stream $sink
close $stream
write_db $::env(BAD_ODB)
