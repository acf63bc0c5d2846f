source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/7_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# clock gate pin cut keep-outs
# the deck's V1.S.2 asks 23 nm corner to corner between v1 cuts with m2 end-caps, a rule that the technology lef
# does not carry, and the router took the clock pins of eight ICGx8DC clones through vias 18 to 21 nm from the
# pins' own cuts (run 14). each pin cut of a clock gate gets a v1 obstruction 6 nm wider on every side, and the
# router keeps the lef's 18 nm from it, so a diagonal neighbour stands at least 26 nm from the cut
set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set bloat 6
set keep_outs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "V1"} continue
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
        }
        odb::dbObstruction_create $block $v1 \
          [expr {[$bbox xMin] + $x1 - $bloat}] [expr {[$bbox yMin] + $y1 - $bloat}] \
          [expr {[$bbox xMin] + $x2 + $bloat}] [expr {[$bbox yMin] + $y2 + $bloat}]
        incr keep_outs
      }
    }
  }
}
puts "route: $keep_outs v1 keep-outs around clock gate pin cuts"

detailed_route -output_drc $reports_dir/8_route_drc.rpt -output_maze $stages_dir/8_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10
write_db $stages_dir/8_route.odb
