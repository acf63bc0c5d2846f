read_db $::env(HOLD_BUFFERS_ODB)
set block [ord::get_db_block]

proc is_hold {inst} { return [regexp {(^|/)(hold|sram_hold_delay_)[0-9]+$} [$inst getName]] }

# the clock of a register or macro, from the name of the tree buffer that drives its clock pin
proc clock_domain {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL"} { set clk [$inst findITerm clk] }
  if {$clk eq "NULL"} { return "?" }
  set net [$clk getNet]
  if {$net eq "NULL"} { return "?" }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set name [[$it getInst] getName]
      foreach {pattern domain} {_nb_clk clk_nb _uwb_clk clk_uwb _p_clk pclk nb_clk clk_nb uwb_clk clk_uwb} {
        if {[string match *$pattern* $name]} { return $domain }
      }
      return "net:[$net getName]"
    }
  }
  return "?"
}

# the driver ahead of a chain of hold buffers, inverters and buffers
proc chain_start {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bt [$net getBTerms] { return "port [$bt getName]" }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq ""} { return "none" }
    if {[is_hold $driver]} { set inst $driver; continue }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)} $master] && [$driver findITerm A] ne "NULL"} { set inst $driver; continue }
    return "inst $driver"
  }
}

# the pins behind it, through the same cells
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach bt [$net getBTerms] { lappend ends "port [$bt getName]" }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set sink [$it getInst]
    if {[is_hold $sink]} { lappend ends {*}[chain_ends $sink]; continue }
    if {[regexp {^(INV|BUF)} [[$sink getMaster] getName]] && [$sink findITerm Y] ne "NULL"} { lappend ends {*}[chain_ends $sink]; continue }
    lappend ends "pin $sink [[$it getMTerm] getName]"
  }
  return $ends
}

# every hold buffer by the driver and the pins of the path that it delays
set total 0
set classes [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set start [chain_start $inst]
  if {[lindex $start 0] eq "port"} {
    regsub {\[.*} [lindex $start 1] {[*]} from
    set from "port $from"
  } elseif {[lindex $start 0] eq "inst"} {
    set driver [lindex $start 1]
    set from "[[$driver getMaster] getName] [clock_domain $driver]"
    regsub {^(\S+?)_ASAP7_75t_\S+} $from {\1} from
  } else { set from none }
  set kinds {}
  foreach end [chain_ends $inst] {
    if {[lindex $end 0] eq "port"} {
      regsub {\[.*} [lindex $end 1] {[*]} name
      lappend kinds "port $name"
    } else {
      set sink [lindex $end 1]
      set pin [lindex $end 2]
      set master [[$sink getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend kinds "$pin [clock_domain $sink]"
      } elseif {[$sink isBlock]} {
        lappend kinds "macro"
      } else {
        lappend kinds "logic"
      }
    }
  }
  set to [join [lsort -unique $kinds] ", "]
  dict incr classes "$from -> $to"
}
puts "hold buffers: $total"
set rows {}
dict for {key count} $classes { lappend rows [list $count $key] }
foreach row [lsort -integer -decreasing -index 0 $rows] { puts [format "%6d  %s" {*}$row] }

# coarse classes
set coarse [dict create]
dict for {key count} $classes {
  lassign [split [string map {" -> " "|"} $key] "|"] from to
  if {[string match "*macro*" $to]} {
    set class "sram inputs"
  } elseif {[string match "port *" $from]} {
    set class "from [lindex $from 1]"
  } elseif {[string match "*SI*" $to]} {
    set class "scan inputs"
  } elseif {[regexp {D (\S+)} $to -> domain] && [string match "*$domain*" $from]} {
    set class "data inputs, same domain"
  } elseif {[regexp {pclk} $from] || [regexp {D (\S+)} $to]} {
    set class "crossings and other data inputs"
  } else {
    set class "logic ($from)"
  }
  dict incr coarse $class $count
}
dict for {class count} $coarse { puts [format "coarse %6d  %s" $count $class] }
