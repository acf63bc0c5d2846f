set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set ::env(PROJECT_DIR) $project_dir
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_dir/build/flow/results/asap7/nbrx/base/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_dir/build/layout_checks"}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func capture"}]
set trees {clk_nb u_occ_nb clk_uwb u_occ_uwb}
set insertion_limit 350.0
set skew_limit 80.0
file mkdir $report_dir

set violations 0
proc fail {text} {
  incr ::violations
  puts "FAIL $text"
}

foreach mode $modes {
  if {$mode ni {func capture}} {
    puts "FAIL mode $mode: only func and capture are measured"
    exit 1
  }
}

# database
if {![file exists $odb_path]} {
  puts "FAIL database $odb_path does not exist"
  exit 1
}
source $project_dir/flow/common.tcl
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $odb_path holds no block"
  exit 1
}
source $platform_dir/setRC.tcl
set timing_corner slow
puts "check_clock_tree: $odb_path"

# parasitics
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL parasitics: $::env(SPEF) does not exist"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "spef"
  puts "parasitics: read from $::env(SPEF)"
} elseif {[info exists ::env(PARASITICS)]} {
  if {$::env(PARASITICS) ne "placement"} {
    puts "FAIL parasitics: PARASITICS=$::env(PARASITICS), but only placement is known"
    exit 1
  }
  estimate_parasitics -placement
  set parasitics "placement"
  puts "parasitics: estimated from placement, on request"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    puts "FAIL parasitics: $odb_path holds no routed signal wire to extract; give SPEF, or PARASITICS=placement on a placed database"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $report_dir/[file rootname [file tail $odb_path]].spef
  write_spef $spef
  read_spef $spef
  set parasitics "rcx"
  puts "parasitics: extracted from $routed routed nets into $spef"
}

# drivers that the parasitics leave out, held against the clock network once the clocks exist
set unannotated {}
if {$parasitics ne "placement"} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      lappend unannotated $name
    }
  }
}

# latest arrival at the slow corner of one clock edge at a pin, in ps, with its path
proc late_arrival {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock] time $edge]
  set best {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> scene name path_edge kind]} {
        incr ::unparsed_tags
        continue
      }
      if {$scene ne $::timing_corner || $name ne $clock || $path_edge ne $mark} continue
      if {$kind ne "prop"} {
        incr ::ideal_arrivals
        continue
      }
      set delay [expr {1e12 * ([$path arrival] - $edge_time)}]
      if {![llength $best] || $delay > [lindex $best 0]} {
        set best [list $delay $path]
      }
    }
    $paths finish
  }
  return $best
}

set header [format "%-8s %-8s %-11s %6s %6s %8s %8s %8s %8s" clock mode parasitics sinks macros "min ps" "mean ps" "max ps" "skew ps"]
set rows {}
set details {}
set ::unparsed_tags 0
set ::ideal_arrivals 0
set ::clock_tree_built 1

foreach mode $modes {
  read_sdc $project_dir/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  sta::find_timing -full_update
  set label "($parasitics parasitics)"

  # a clock net without parasitics would read as an ideal wire
  # outputs left open, such as the dummy loads of cts, have no net to extract
  set bare {}
  foreach name $unannotated {
    if {[dict exists $trees $name]} {
      lappend bare $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "$mode: [llength $bare] clock net drivers have no parasitics, for example [join [lrange $bare 0 2] ", "] $label"
  }

  # registers and macros that no clock reaches drop out of every figure below
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set clocked 0
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        if {[string match "*(clock *" [[$paths next] tag]]} {
          set clocked 1
        }
      }
      $paths finish
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "$mode: [llength $unclocked] register clock pins receive no clock, for example [join [lrange $unclocked 0 2] ", "] $label"
  }

  set macro_clocks {}
  foreach {clock occ} $trees {
    set occ_pin [get_pins -quiet $occ/u_out_or/Y]
    if {$occ_pin eq ""} {
      fail "$clock $mode: the OCC output $occ/u_out_or/Y does not exist $label"
      continue
    }

    # sinks: flops and latches behind any clock gate, and sram clock pins
    set sinks {}
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        dict set sinks $pin $edge
      }
    }
    set tree {}
    set control {}
    set bypass {}
    set missing {}
    set macro_count 0
    set stream [open $report_dir/clock_tree_${mode}_$clock.sinks w]
    dict for {pin edge} $sinks {
      set name [get_full_name $pin]
      set arrival [late_arrival $pin $clock $edge]
      if {![llength $arrival]} {
        lappend missing $name
        continue
      }
      lassign $arrival delay path
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      set macro [[$db_inst getMaster] isBlock]
      if {[lsearch -exact [$path pins] $occ_pin] >= 0} {
        lappend tree [list $delay $name]
        set kind [expr {$macro ? "macro" : "tree"}]
        if {$macro} {
          incr macro_count
          dict set macro_clocks $db_inst $clock
        }
      } elseif {[string match $occ/* $name]} {
        lappend control [list $delay $name]
        set kind "occ"
      } else {
        lappend bypass $name
        set kind "bypass"
      }
      puts $stream [format "%-64s %-4s %-6s %8.1f" $name $edge $kind $delay]
    }
    close $stream

    if {[llength $missing]} {
      fail "$clock $mode: no propagated arrival at the slow corner at [llength $missing] sinks, for example [join [lrange $missing 0 2] ", "] $label"
    }
    if {[llength $bypass]} {
      fail "$clock $mode: [llength $bypass] sinks are reached without passing $occ, for example [join [lrange $bypass 0 2] ", "] $label"
    }
    if {![llength $tree]} {
      fail "$clock $mode: the clock reaches no sink through $occ $label"
      lappend rows [format "%-8s %-8s %-11s %6d %6d %8s %8s %8s %8s" $clock $mode $parasitics 0 0 - - - -]
      continue
    }

    # figures over the tree sinks
    set ordered [lsort -real -index 0 $tree]
    lassign [lindex $ordered 0] low low_pin
    lassign [lindex $ordered end] high high_pin
    set total 0.0
    foreach entry $tree {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $tree]}]
    set skew [expr {$high - $low}]
    lappend rows [format "%-8s %-8s %-11s %6d %6d %8.1f %8.1f %8.1f %8.1f" $clock $mode $parasitics [llength $tree] $macro_count $low $mean $high $skew]
    lappend details "$clock $mode: earliest [format %.1f $low] ps at $low_pin, latest [format %.1f $high] ps at $high_pin $label"
    if {[llength $control]} {
      set control_high [lindex [lsort -real -index 0 $control] end]
      lappend details "$clock $mode: [llength $control] OCC control registers ahead of $occ, latest [format %.1f [lindex $control_high 0]] ps at [lindex $control_high 1] $label"
      if {[lindex $control_high 0] > $insertion_limit} {
        fail "$clock $mode: insertion [format %.1f [lindex $control_high 0]] ps at [lindex $control_high 1] is above $insertion_limit ps $label"
      }
    }

    if {$high > $insertion_limit} {
      fail "$clock $mode: insertion [format %.1f $high] ps at $high_pin is above $insertion_limit ps $label"
    }
    if {$skew > $skew_limit} {
      fail "$clock $mode: skew [format %.1f $skew] ps from $low_pin to $high_pin is above $skew_limit ps $label"
    }
  }

  # every sram clock pin hangs on one of the two fast trees
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_clocks $inst]} {
      fail "$mode: the SRAM [$inst getName] is a sink of neither tree $label"
    }
  }
}

if {$::unparsed_tags} {
  fail "$::unparsed_tags arrival tags at clock pins could not be read ($parasitics parasitics)"
}
if {$::ideal_arrivals} {
  fail "$::ideal_arrivals arrivals at sinks come from an ideal clock ($parasitics parasitics)"
}

# report
set lines [concat [list $header] $rows [list ""] $details]
set report [open $report_dir/clock_tree.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

set expected [expr {[llength $modes] * [dict size $trees]}]
if {[llength $rows] != $expected} {
  fail "report holds [llength $rows] rows of $expected ($parasitics parasitics)"
}
if {$violations} {
  puts "check_clock_tree: $violations violations"
  exit 1
}
puts "PASS check_clock_tree: $odb_path, insertion at most $insertion_limit ps and skew at most $skew_limit ps in [join $modes " and "] ($parasitics parasitics)"
exit 0
