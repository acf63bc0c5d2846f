# slew mends on a routed database, run inside the ECO stage at commit 49841a5 and taken out of the flow since.
# its run put 28 hold buffers on the repeater's unextracted nets, and detailed routing stopped with DRT-1231 (run 14).
# the tree stage now feeds far clone groups one level higher and the global routing repair keeps a 30% slew margin,
# so run 14's third pass reached this point with no pin over 300 ps. to use it, source it in flow/eco.tcl after
# global_route -start_incremental

# input slews over 300 ps at the slow corner, against the library's 320 ps limit, read on the extracted wires.
# a clock buffer far out on its feed net: the tree stage hangs each clone group's buffer on the net above the
# nearest leaf buffer's driver, and in run 14 the clones of u_apb/u_uwb/clock_gate_4 sat 180 um west of that
# driver, so gate_feed_buf_77 and 78 took 358 ps and their registers came 105 ps after clk_uwb's earliest. the far
# loads of such a net take one repeater halfway between the driver and them, on a clock net of its own.
# a data pin: the net's driver takes the next larger drive of its family (an INVx1 drove frame_data[37]'s port
# buffer at 335 ps in run 14)
set slew_limit 300.0
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set far_loads [dict create]
set weak_drivers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [pin_slew $pin]
    if {$slew <= $slew_limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && [regexp {^(clkbuf|gate_feed_buf)} [$inst getName]]} {
      dict lappend far_loads [$net getName] $iterm
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] slew [format %.1f $slew] ps on clock net [$net getName]"
    } else {
      dict set weak_drivers [[$driver getInst] getName] [$net getName]
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] slew [format %.1f $slew] ps, net [$net getName] driven by [[$driver getInst] getName]"
    }
  }
}
set repeaters 0
dict for {net_name iterms} $far_loads {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {int(($dx + $sum_x / [llength $iterms]) / 2)}]
  set y [expr {int(($dy + $sum_y / [llength $iterms]) / 2)}]
  set name clk_repeater_$repeaters
  set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm connect $out
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts "eco: $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um drives [llength $iterms] far loads of $net_name"
  incr repeaters
}
dict for {name net_name} $weak_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*?x)([0-9]+)(f?_ASAP7_75t_.*)$} $master -> head drive tail]} {
    puts "eco: $name ($master) drives a slow net and has no drive to grow"
    continue
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    if {[$db findMaster ${head}${next}${tail}] ne "NULL"} break
  }
  if {$next > 24} {
    puts "eco: $name ($master) drives a slow net and is the largest of its family"
    continue
  }
  replace_cell [get_cells $name] ${head}${next}${tail}
  puts "eco: $name now ${head}${next}${tail}, driving $net_name"
}
