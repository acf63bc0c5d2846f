source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/8_eco.odb
set block [ord::get_db_block]

# the routing stage's v1 keep-outs go, since they are no part of the hand-off
set keep_outs 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "V1"} continue
  odb::dbObstruction_destroy $obstruction
  incr keep_outs
}
puts "final: $keep_outs v1 keep-outs removed"

# fillers and decaps in every gap, on every vt the design uses
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# each port's net takes the port's name. the tree stage moves an output port onto the new net behind its port
# buffer, and the netlist writer then joined the buffer's input net, which kept the port's name, to the port:
# 228 loops through the output buffers in run 13's netlist
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL"} {
    $namesake rename [$net getName]_in
  }
  $net rename [$bterm getName]
}

# hand-off views
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
