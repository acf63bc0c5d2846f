source $::env(PROJECT_DIR)/flow/common.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$stages_dir/5_place.odb"}]
read_db $odb
source $platform_dir/setRC.tcl
set failures {}

# a query in a constraint file that matches nothing is an error here, not a warning
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::failures "QUERY $args matches nothing in [info script]"
    }
    return $found
  }]
}

# one mode's constraints a session, since constraints cannot be unloaded
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_dir/constraints/$mode.sdc"}]
read_sdc $sdc
estimate_parasitics -placement

# unconstrained endpoints and other setup faults; registers behind the occs and the test mux see two clocks by design
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]

# an endpoint reached only from an asynchronous port counts as constrained when a set_max_delay bounds its path
set unbounded {}
foreach line [split $report "\n"] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning:*" $item]} continue
  set pin [sta::find_pin $item]
  if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
  lappend unbounded $item
}
foreach item $unbounded {
  lappend failures "$mode: unconstrained endpoint $item"
}
puts "check_stage: $mode has [llength $unbounded] unconstrained endpoints"

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# placement legality, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_stage: [llength $failures] failures"
  exit 1
}
puts "check_stage: $mode PASS"
