# the clock lead of each sram over the registers that feed it, from the clock tree check's sink listing
#   SRAM_LEAD_ODB    database to trace (the routed one that the clock tree check measured)
#   SRAM_LEAD_SINKS  one or more .sinks files of scripts/check_clock_tree.tcl for that database
# each macro input pin is traced back through logic (up to eight cells deep) to the registers that
# launch into it; their clock arrivals are set beside the macro's own. the skew column is what the
# latest sink of the clock would be from the macro if it led its earliest register by 40 ps
foreach name {SRAM_LEAD_ODB SRAM_LEAD_SINKS} {
  if {![info exists ::env($name)]} {
    puts "FAIL sram_lead: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SRAM_LEAD_ODB)]} {
  puts "FAIL sram_lead: $::env(SRAM_LEAD_ODB) does not exist"
  exit 1
}

# arrivals by instance name, and the latest sink of each listing
set arrival [dict create]
set latest [dict create]
foreach path $::env(SRAM_LEAD_SINKS) {
  if {![file exists $path]} {
    puts "FAIL sram_lead: $path does not exist"
    exit 1
  }
  set stream [open $path]
  set lines 0
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)/[^/\s]+\s+(rise|fall)\s+(\w+)\s+([0-9.]+)$} $line -> inst edge kind delay]} {
      puts "FAIL sram_lead: unparsed line in $path: $line"
      exit 1
    }
    dict set arrival $inst [list $delay $path]
    # the skew limit counts the tree's sinks and the macros, not the OCC's own registers
    if {$kind in {tree macro} && (![dict exists $latest $path] || $delay > [dict get $latest $path])} {
      dict set latest $path $delay
    }
    incr lines
  }
  close $stream
  if {!$lines} {
    puts "FAIL sram_lead: $path lists no sink"
    exit 1
  }
}

read_db $::env(SRAM_LEAD_ODB)
set block [ord::get_db_block]

proc plain {name} { return [string map {\\ ""} $name] }
proc is_register {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }

# registers, macros and ports in the fan-in of a net
proc sources {net depth} {
  set found {}
  foreach bterm [$net getBTerms] { lappend found "port [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_register $driver] || [[$driver getMaster] isBlock]} {
      lappend found [plain [$driver getName]]
      continue
    }
    if {$depth == 0} {
      lappend found "deeper"
      continue
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      set next [$input getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
      lappend found {*}[sources $next [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

puts [format "%-36s %7s %5s %5s %7s %7s %7s %8s %7s" macro "clk ps" pins regs "min ps" "med ps" "max ps" "lead ps" "skew40"]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  if {![dict exists $arrival $name]} {
    puts "FAIL sram_lead: $name has no arrival in the sink listings"
    exit 1
  }
  lassign [dict get $arrival $name] clock_arrival listing
  set pins 0
  set registers {}
  set unknown {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr pins
    foreach source [sources $net 8] {
      if {[dict exists $arrival $source]} {
        lappend registers $source
      } else {
        lappend unknown $source
      }
    }
  }
  set delays [lsort -real [lmap r [lsort -unique $registers] {lindex [dict get $arrival $r] 0}]]
  if {![llength $delays]} {
    puts "FAIL sram_lead: no register with an arrival feeds $name"
    exit 1
  }
  set first [lindex $delays 0]
  set skew [expr {[dict get $latest $listing] - ($first - 40.0)}]
  puts [format "%-36s %7.1f %5d %5d %7.1f %7.1f %7.1f %8.1f %7.1f" $name $clock_arrival $pins [llength $delays] \
    $first [lindex $delays [expr {[llength $delays] / 2}]] [lindex $delays end] [expr {$first - $clock_arrival}] $skew]
  set unknown [lsort -unique $unknown]
  if {[llength $unknown]} {
    puts "  also fed from, without a listed arrival: [join [lrange $unknown 0 4] {, }][expr {[llength $unknown] > 5 ? " and [expr {[llength $unknown] - 5}] more" : ""}]"
  }
  incr macros
}
if {!$macros} {
  puts "FAIL sram_lead: the database holds no macro"
  exit 1
}
puts "PASS sram_lead: $macros macros"
