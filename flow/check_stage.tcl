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
read_sdc $project_dir/constraints/$mode.sdc
estimate_parasitics -placement

# unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "$mode: $line"
  }
}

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
