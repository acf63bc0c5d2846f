# domain of each scan flop, found back from its clock pin through the tree's buffers and clock gates
set block [ord::get_db_block]
set domain_of {u_occ_nb nb u_occ_uwb uwb u_pclk_mux p}
set root_of_net [dict create]
proc clock_domain {net} {
  global root_of_net domain_of
  set visited {}
  while {1} {
    set name [$net getName]
    if {[dict exists $root_of_net $name]} {
      set domain [dict get $root_of_net $name]
      break
    }
    lappend visited $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan order: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set top [lindex [split [$inst getName] /] 0]
    if {[dict exists $domain_of $top]} {
      set domain [dict get $domain_of $top]
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "scan order: clock net $name is driven by [$inst getName] ($master), which is no buffer or clock gate"
    }
  }
  foreach name $visited {
    dict set root_of_net $name $domain
  }
  return $domain
}

# flops of each domain by leaf net
# placement orders the chains by location alone, so most links joined two leaf nets and needed a hold buffer for the
# skew between them. the chains are therefore stitched again on the built tree, with each leaf's flops in one run
set leaves [dict create nb {} uwb {} p {}]
set leaf_flops [dict create]
set masks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set domain [clock_domain $leaf]
  lassign [$inst getLocation] x y
  if {[string match *occ_mask* [$inst getName]]} {
    if {$domain ne "p"} {
      error "scan order: occ mask [$inst getName] is not clocked from the pclk tree"
    }
    lappend masks [list $inst $x $y]
    continue
  }
  if {![dict exists $leaf_flops $leaf]} {
    dict lappend leaves $domain $leaf
  }
  dict lappend leaf_flops $leaf [list $inst $x $y]
}
if {![llength $masks]} {
  error "scan order: no occ mask flop found"
}

# nearest neighbour walk through a group of flops, starting next to a given point
proc walk {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $member
    lassign $member inst x y
  }
  return $order
}

# clock arrival of each leaf at the fast corner, read at its driver's output
# within a column the leaves are taken from the latest clock to the earliest, so that a link from one leaf to the
# next never captures on a later clock than it launches on. walked by location, the gated leaves of release 1.1
# needed 836 hold buffers on scan links against 406 in release 1.0 (third trial)
set leaf_arrival [dict create]
foreach domain {nb uwb p} {
  foreach leaf [dict get $leaves $domain] {
    set driver [$leaf getFirstOutput]
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [expr {[llength $pin] ? [get_property $pin arrival_min_rise] : ""}]
    if {![string is double -strict $arrival]} {
      error "scan order: no clock arrival at the driver of leaf [$leaf getName]"
    }
    dict set leaf_arrival [$leaf getName] $arrival
  }
}

# leaves in columns as wide as the tree's sink clusters
set column_width [ord::microns_to_dbu 40.0]
set chains {}
foreach {domain count} {nb 12 uwb 2 p 2} {
  set centres {}
  foreach leaf [dict get $leaves $domain] {
    set members [dict get $leaf_flops $leaf]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
      [dict get $leaf_arrival [$leaf getName]]]
  }
  set left [lindex [lsort -integer -index 1 $centres] 0 1]
  set columns [dict create]
  foreach centre $centres {
    dict lappend columns [expr {([lindex $centre 1] - $left) / $column_width}] $centre
  }
  set flops {}
  set x $left
  set y 0
  foreach column [lsort -integer [dict keys $columns]] {
    foreach centre [lsort -real -decreasing -index 3 [dict get $columns $column]] {
      set run [walk [dict get $leaf_flops [lindex $centre 0]] $x $y]
      lappend flops {*}$run
      lassign [lindex $run end] inst x y
    }
  }

  # the occ masks close the last pclk chain
  if {$domain eq "p"} {
    lappend flops {*}[walk $masks $x $y]
  }

  set total [llength $flops]
  if {$total < $count} {
    error "scan order: $domain has $total scan flops for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $flops $first $last]]
  }
}

# no chain may end on a synchronizer's first stage, because its output is sampled asynchronously.
# the last flop of any other name is moved to the end instead
set ordered {}
foreach entry $chains {
  lassign $entry domain members
  set tail [expr {[llength $members] - 1}]
  while {$tail >= 0 && [string match *meta* [[lindex $members $tail 0] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "scan order: a $domain chain holds only synchronizer stages"
  }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  lappend ordered [list $domain $members]
}

# chain heads
# each head takes the net that first reaches a scan input from its scan_in port, so that the port buffer stays.
# all are found before any link moves
set head_nets {}
for {set index 0} {$index < [llength $ordered]} {incr index} {
  set head_net ""
  set pending [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$head_net eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head_net $net
        break
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$head_net eq ""} {
    error "scan order: scan_in\[$index\] reaches no scan input"
  }
  lappend head_nets $head_net
}

# stitching, with the nets of the old links kept by name
set stale {}
set index 0
foreach entry $ordered {
  lassign $entry domain members
  set previous [lindex $head_nets $index]
  set changes 0
  set leaf ""
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        lappend stale [$old getName]
      }
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$leaf ne "" && $clock ne $leaf} {
      incr changes
    }
    set leaf $clock
  }
  # each chain's last flop drives its scan_out pin through a buffer at the pin, so that the port sees one
  # known driver (run 05 left two scan outputs driven by flops alone)
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    lappend stale [$old getName]
  }
  $out_bterm disconnect
  set out_net [odb::dbNet_create $block "scan_out_${index}_port_net"]
  $out_bterm connect $out_net
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_${index}_port_buf"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  puts "scan order: chain $index ($domain) has [llength $members] flops, $changes leaf changes"
  incr index
}

# buffers that drove only old links
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set removed 0
while {[llength $stale]} {
  set net [$block findNet [lindex $stale 0]]
  set stale [lrange $stale 1 end]
  if {$net eq "NULL" || [net_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend stale [$input getName]
  incr removed
}
puts "scan order: $removed buffers of the old links removed"
