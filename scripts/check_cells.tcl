set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_dir/build/flow/results/asap7/nbrx/base/6_final.odb"}]
set slvt_limit 35.0
set utilization_target 53.0
set utilization_tolerance 3.0

set violations 0
proc fail {text} {
  incr ::violations
  puts "FAIL $text"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# database
if {![file exists $odb_path]} {
  puts "FAIL database $odb_path does not exist"
  exit 1
}
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $odb_path holds no block"
  exit 1
}
puts "check_cells: $odb_path"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0 || ![llength $rows]} {
  puts "FAIL outline: the die, the core or the rows are empty"
  exit 1
}
set width [um [$die dx]]
set height [um [$die dy]]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set excess [expr {$width - 2.0 * $height}]
puts [format "outline: die %.3f x %.3f um, width less twice the height %.3f um, row height %.3f um" $width $height $excess $row_height]
if {![[$block getDieAreaPolygon] isRect]} {
  fail "outline: the die is not a rectangle"
}
if {$width <= $height} {
  fail [format "outline: the long side must lie south, but the die is %.3f um wide and %.3f um high" $width $height]
}
if {abs($excess) > $row_height} {
  fail [format "outline: width %.3f um is not twice the height %.3f um within one row (%.3f um)" $width $height $row_height]
}

# cells by kind
# taps, fillers and decaps carry no logic, so the slvt share leaves them out. taps still count as placed area
set cells 0
set slvt 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {!$cells} {
  puts "FAIL cells: $odb_path holds no standard cell"
  exit 1
}

# slvt share
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d standard cells, %.1f%% (limit %.0f%%), without %d taps and %d fillers and decaps" $slvt $cells $share $slvt_limit $taps $fill]
if {$share > $slvt_limit} {
  fail [format "slvt: %.1f%% of the standard cells are SLVT, above %.0f%%" $share $slvt_limit]
}

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, taps %.0f um2, %d macros %.0f um2, core %.3f x %.3f um = %.0f um2), target %.0f +- %.0f%%" \
  $utilization $cell_area $tap_area $macros $macro_area [um [$core dx]] [um [$core dy]] $core_area $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization: %.1f%% is outside %.0f +- %.0f%%" $utilization $utilization_target $utilization_tolerance]
}

# input pins
# every data input's only load is its port buffer, so that hold and long-wire buffers hang behind it
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_nb clk_uwb pclk scan_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  incr pins
  set first [lindex $loads 0]
  set master [[$first getInst] getMaster]
  if {[llength $loads] > 1} {
    fail "input pins: [$bterm getName] loads [llength $loads] cells, [[$first getInst] getName] among them"
  } elseif {![string match BUF* [$master getName]]} {
    fail "input pins: [$bterm getName] loads [[$first getInst] getName] ([$master getName]), not a buffer"
  }
}
puts "input pins: $pins read pins checked for a lone port buffer"

# verdict
if {$violations} {
  puts "check_cells: $violations violations"
  exit 1
}
puts "PASS check_cells: $odb_path"
exit 0
