set project_dir $::env(PROJECT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
file mkdir $views_dir

# one corner's liberty in the session, since write_timing_model takes clock-to-output from every corner loaded
set corner [expr {$step eq "layout" ? "slow" : $step}]
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# the sram liberty is typical only and stands in at both corners
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

if {$step eq "layout"} {

  # abstract: every layer that carries a shape is obstructed over the whole outline
  write_abstract_lef -bloat_occupied_layers $views_dir/nbrx.lef

  # netlists: logic only, and every cell with its supplies
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict set physical_only [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical_only] $views_dir/nbrx.v
  write_verilog -include_pwr_gnd $views_dir/nbrx_pg.v

  # parasitics: the asap7 rules hold one process corner, so one spef serves both timing corners
  if {$parasitics eq "placement"} {
    puts "views: parasitics estimated from placement, for development only"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $views_dir/nbrx.spef
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "views: [file tail $::env(VIEWS_ODB)] holds no routed signal net, so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/nbrx.spef
  }
  exit
}

# functional mode, port budgets against the built tree
read_spef $views_dir/nbrx.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# the model counts each input's driving cell into its arcs and the top times its own driver again, which on a
# clock port lengthens every clock-to-output arc and hides hold misses at the top. so the driver of ports.sdc
# is replaced by one without a cell on every input, since opensta has no command that removes it
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0.0} {
    error "views: [get_full_name $port] still has a driver, slew [get_property $port slew_max] ps"
  }
}

# a port load set after read_spef is timed wrongly until the spef is read again
read_spef $views_dir/nbrx.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name nbrx_$corner -cell_name nbrx $views_dir/nbrx_$corner.lib
