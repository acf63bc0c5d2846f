source $::env(PROJECT_DIR)/flow/common.tcl
load_stage $stages_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches the occs straight from the pin, and every scan flop through a buffer of its own, so that
# the occ enables do not sit at the end of a tree of twenty thousand loads
set scan_en_port [$block findNet scan_en]
set scan_en_net [odb::dbNet_create $block scan_en_flops]
set scan_en_root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_root]
[$scan_en_root findITerm A] connect $scan_en_port
[$scan_en_root findITerm Y] connect $scan_en_net

# scan_replace fails on asap7, so each flop is rebuilt as its scan twin under the same name
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set name [$inst getName]

  # occ and test mux control registers stay plain flops
  if {[regexp {^u_occ_|^u_pclk_mux} $name]} {
    incr kept
    continue
  }

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  # until the chains are stitched, each flop shifts from its own output
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept occ control flops kept"

# the clock gates that synthesis inferred open in shift, so that every chain shifts through them
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_occ_|^u_pclk_mux} [$inst getName]]} continue
  set se [$inst findITerm SE]
  set tie [$se getNet]
  $se disconnect
  $se connect $scan_en_net
  if {$tie eq "NULL"} continue
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$tie getBTerms]]} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  incr gates
}
puts "scan swap: $gates clock gates opened by scan_en"

global_connect
write_db $stages_dir/4_scan.odb
