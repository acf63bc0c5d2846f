read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set damage $::env(DAMAGE)
set die [$block getDieArea]
set core [$block getCoreArea]

# the tree stage marks the input pin nets dont_touch, which stops every edit below
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

switch $damage {
  slvt_swap {
    # rvt and lvt logic cells become their slvt twins until 40% of the logic is slvt
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} continue
      lappend logic $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(0.40 * [llength $logic]) + 1}]
    set swapped 0
    foreach inst $logic {
      if {$slvt >= $wanted} break
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
    puts "damage: $swapped cells swapped to slvt, $slvt of [llength $logic] now slvt"
  }
  tall_die {
    # four rows higher, so the width is no longer twice the height
    set rise [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
    puts "damage: die raised by [ord::dbu_to_microns $rise] um"
  }
  turned_die {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
    puts "damage: die turned to [ord::dbu_to_microns [$die dy]] x [ord::dbu_to_microns [$die dx]] um"
  }
  sparse {
    # standard cells removed until a tenth of the core area is freed, enough from any utilization that passes
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set freed 0.0
    set removed 0
    foreach inst [$block getInsts] {
      if {$freed >= 0.10 * $core_area} break
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
    puts "damage: $removed standard cells removed"
  }
  crowded {
    # the core loses its top fifth, enough from any utilization that passes
    set height [expr {[$core dy] - [$core dy] / 5}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
    puts "damage: core height cut to [ord::dbu_to_microns $height] um"
  }
  pin_load {
    # a load of the presetn port buffer is moved onto the input pin, the shape of a hold buffer ahead of it
    set bterm [$block findBTerm presetn]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set moved [lindex [[[$buffer findITerm Y] getNet] getITerms] end]
    $moved disconnect
    $moved connect [$bterm getNet]
    puts "damage: [[$moved getInst] getName] moved onto presetn"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(BAD_ODB)
