set netlist $::env(XCHECK_NETLIST)
set flops_path $::env(XCHECK_FLOPS)
set proofs_path $::env(XCHECK_PROOFS)
set work [file dirname $proofs_path]
set timeout [expr {[info exists ::env(XCHECK_PROOF_TIMEOUT)] ? $::env(XCHECK_PROOF_TIMEOUT) : 120}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc listed {args} {
  set path $::work/select.txt
  file delete $path
  yosys tee -q -o $path select -list {*}$args
  set names {}
  foreach line [split [read [set handle [open $path]]] "\n"] {
    if {$line ne ""} {
      lappend names [regsub {^[^/]*/} $line ""]
    }
  }
  close $handle
  return $names
}

proc solve {name args} {
  set path $::work/$name.log
  file delete $path
  yosys tee -q -o $path sat -timeout $::timeout -ignore_unknown_cells {*}$args
  set text [read [set handle [open $path]]]
  close $handle
  if {[string match "*TIMEOUT*" $text]} {
    return timeout
  }
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    return proven
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    return refuted
  }
  if {[string match "*SAT solving finished - model found:*" $text]} {
    return model
  }
  if {[string match "*SAT solving finished - no model found.*" $text]} {
    return none
  }
  return unparsed
}

# cell functions from the kit's liberty, the same corner as the simulation models
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT SRAM} {
    set found [lsort [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    if {$found eq ""} {
      puts "xcheck_prove: FAIL, no liberty for $group $flavour"
      exit 1
    }
    yosys read_liberty -ignore_miss_func [lindex $found 0]
  }
}
foreach path [glob macros/*.sv] {
  yosys read_verilog -sv -lib $path
}
yosys read_verilog $netlist
yosys hierarchy -top nbrx

# synchronizer outputs, named in the top module before it is flattened
set resets [listed nbrx/t:nbrx_rst_sync* %x:+\[rst\] nbrx/w:* %i]
if {$resets eq ""} {
  puts "xcheck_prove: FAIL, no reset synchronizer output in $netlist"
  exit 1
}
puts "xcheck_prove: reset synchronizer outputs [join [lsort $resets] {, }]"

# the kit cells and the hierarchy flattened into one module of gates and flops
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys cd nbrx
yosys select -set resets {*}[lmap reset $resets {string cat w: $reset}]

set flops {}
set handle [open $flops_path]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 2} {
    lappend flops $line
  }
}
close $handle

# every flop's D pin by a fixed name
set results {}
set number 0
set checked {}
foreach flop $flops {
  set value [lindex $flop 0]
  set instance [join [lrange $flop 1 end] .]
  incr number
  if {[catch {yosys rename $instance.D xcheck_d_$number} message]} {
    lappend results "error $value - - $instance: no D pin found"
  } else {
    lappend checked [list $number $flop]
  }
}

# cells outside the D cones are deleted, which makes each selection below about twice as fast
yosys select -set cones w:xcheck_d_* %ci*:-\$_DFF_P_:-\$_DFF_N_
yosys delete @cones %n c:* %i

foreach entry $checked {
  lassign $entry number flop
  set value [lindex $flop 0]
  set instance [join [lrange $flop 1 end] .]
  set d xcheck_d_$number

  # the d cone up to the flops and ports, and the resets in it
  yosys select -set cone_$number w:$d %ci*:-\$_DFF_P_:-\$_DFF_N_
  set cone_resets [listed @cone_$number @resets %i]
  set size [llength [listed @cone_$number c:* %i]]

  # D equals the reset value for every state and input while the reset is asserted
  if {[llength $cone_resets] == 1} {
    set reset [lindex $cone_resets 0]
    set proof [solve proof_$number -prove $d $value -set $reset 1 @cone_$number]
    set witness [solve witness_$number -set $reset 1 -set $d $value @cone_$number]
    if {$proof eq "proven" && $witness eq "model"} {
      lappend results "proven $value $reset 1 [join [lrange $flop 1 end]]"
      puts "xcheck_prove: $instance: D is $value whenever $reset is 1, proven over a cone of $size cells"
      continue
    }
    if {$proof eq "proven"} {
      lappend results "error $value $reset 1 $instance: $reset at 1 leaves no solution ($witness), so the proof is empty"
      continue
    }
    if {$proof ne "refuted"} {
      lappend results "error $value $reset 1 $instance: the proof ended $proof"
      continue
    }
  } elseif {[llength $cone_resets] > 1} {
    lappend results "error $value - - $instance: the D cone holds the resets [join $cone_resets {, }]"
    continue
  }

  # no proof: show that the reset leaves D open
  set other [expr {1 - $value}]
  set assumption [expr {[llength $cone_resets] == 1 ? "-set [lindex $cone_resets 0] 1" : ""}]
  set open [solve open_$number {*}$assumption -set $d $other @cone_$number]
  if {$open eq "model"} {
    set held [expr {$assumption eq "" ? "no reset in its cone" : "[lindex $cone_resets 0] at 1"}]
    lappend results "open $value - - [join [lrange $flop 1 end]]"
    puts "xcheck_prove: $instance: D can be $other with $held, cone of $size cells"
  } else {
    lappend results "error $value - - $instance: neither proven nor open ($open)"
  }
}

set handle [open $proofs_path w]
foreach result $results {
  puts $handle $result
  if {[string match error* $result]} {
    puts "xcheck_prove: FAIL, [lrange $result 4 end]"
  }
}
close $handle
