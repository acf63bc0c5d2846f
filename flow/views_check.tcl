set views_dir [lindex $argv 0]
set failures 0

proc fail {message} {
  puts "FAIL views: $message"
  incr ::failures
}

# an open channel on the view, or "" once its absence is reported
proc open_view {name} {
  set path $::views_dir/$name
  if {![file exists $path]} {
    fail "$name is missing"
    return ""
  }
  if {[file size $path] == 0} {
    fail "$name is empty"
    return ""
  }
  return [open $path]
}

# ports of the netlist, one entry a bit
set ports {}
if {[set channel [open_view nbrx.v]] ne ""} {
  set module 0
  set ended 0
  while {[gets $channel line] >= 0} {
    if {[string match "module nbrx (*" $line]} {
      set module 1
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {$line eq "endmodule"} {
      set ended 1
    }
  }
  close $channel
  if {!$module || !$ended} {
    fail "nbrx.v holds no complete module nbrx"
  }
  if {[dict size $ports] == 0} {
    fail "nbrx.v declares no port"
  }
}

# netlist with supplies
if {[set channel [open_view nbrx_pg.v]] ne ""} {
  set module 0
  set supplied {}
  while {[gets $channel line] >= 0} {
    if {[string match "module nbrx (*" $line]} {
      set module 1
    }
    foreach supply {VDD VSS} {
      if {[string first ".$supply\($supply\)" $line] >= 0} {
        dict set supplied $supply 1
      }
    }
  }
  close $channel
  if {!$module} {
    fail "nbrx_pg.v has no module nbrx"
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supplied $supply]} {
      fail "nbrx_pg.v connects no cell to $supply"
    }
  }
}

# abstract: every port a pin, supplies on m9
if {[set channel [open_view nbrx.lef]] ne ""} {
  set macro 0
  set lef_pins {}
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO nbrx$} $line]} {
      set macro 1
    } elseif {[regexp {^END nbrx$} $line]} {
      incr macro
    } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set lef_pins $pin ""
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    } elseif {$pin ne ""} {
      dict append lef_pins $pin "[string trim $line]\n"
    }
  }
  close $channel
  if {$macro != 2} {
    fail "nbrx.lef has no complete MACRO nbrx"
  }
  dict for {port direction} $ports {
    if {![dict exists $lef_pins $port]} {
      fail "nbrx.lef has no pin $port"
    }
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $supply]} {
      fail "nbrx.lef has no supply pin $supply"
      continue
    }
    set body [dict get $lef_pins $supply]
    if {[string first "USE $use ;" $body] < 0 || [string first "LAYER M9 ;" $body] < 0} {
      fail "nbrx.lef pin $supply is not a $use pin on M9"
    }
  }
}

# parasitics: every net section closed
if {[set channel [open_view nbrx.spef]] ne ""} {
  set design 0
  set nets 0
  set ends 0
  while {[gets $channel line] >= 0} {
    if {[string match "\\*D_NET *" $line]} {
      incr nets
    } elseif {[string match "\\*END*" $line]} {
      incr ends
    } elseif {$line eq "*DESIGN \"nbrx\""} {
      set design 1
    }
  }
  close $channel
  if {!$design} {
    fail "nbrx.spef is not of design nbrx"
  }
  if {$nets == 0 || $nets != $ends} {
    fail "nbrx.spef has $nets net sections and $ends ends"
  }
  puts "views: nbrx.spef has $nets nets"
}

# timing models: every port a pin, each corner from its own liberty
set delays {}
foreach {corner voltage} {slow 0.63 fast 0.77} {
  if {[set channel [open_view nbrx_$corner.lib]] eq ""} continue
  set library ""
  set cell ""
  set nominal ""
  set lib_pins {}
  set pin ""
  set type ""
  set related ""
  set value ""
  set arcs 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^library \((\S+)\)} $line -> library]} {
    } elseif {[regexp {^cell \("(\S+)"\)} $line -> cell]} {
    } elseif {[regexp {^nom_voltage\s*:\s*([\d.]+);} $line -> nominal]} {
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
      dict set lib_pins $pin 1
    } elseif {$line eq "timing() \{"} {
      set type ""
      set related ""
      set value ""
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {^cell_rise\(} $line]} {
      set value pending
    } elseif {$value eq "pending" && [regexp {^values\("([-\d.]+)} $line -> value]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        dict set delays $corner $pin $type $value
      } elseif {$type in {rising_edge falling_edge}} {
        dict set delays $corner $pin "$related $type" $value
        incr arcs
      }
    }
  }
  close $channel
  if {$library ne "nbrx_$corner" || $cell ne "nbrx"} {
    fail "nbrx_$corner.lib is not library nbrx_$corner with cell nbrx"
  }
  if {$nominal eq "" || $nominal != $voltage} {
    fail "nbrx_$corner.lib is not characterized at $voltage V"
  }
  dict for {port direction} $ports {
    if {![dict exists $lib_pins $port]} {
      fail "nbrx_$corner.lib has no pin $port"
    }
  }
  if {$arcs == 0} {
    fail "nbrx_$corner.lib has no clock-to-output arc"
  }
  puts "views: nbrx_$corner.lib has [dict size $lib_pins] pins and $arcs clock-to-output arcs"
}

# with both corners in one session the fast model inherits the slow clock-to-output, so each fast arc must be shorter.
# clock tree paths are left out, because a long undriven clock net is mostly wire and barely faster at ff
if {[dict exists $delays slow] && [dict exists $delays fast]} {
  set compared 0
  dict for {pin arcs} [dict get $delays slow] {
    dict for {arc slow_delay} $arcs {
      if {[string match *clock_tree_path $arc]} continue
      if {![dict exists $delays fast $pin $arc]} {
        fail "nbrx_fast.lib lacks $arc at $pin"
        continue
      }
      set fast_delay [dict get $delays fast $pin $arc]
      if {$fast_delay >= $slow_delay} {
        fail "nbrx_fast.lib $arc at $pin is $fast_delay ps, not below the slow corner's $slow_delay ps"
      }
      incr compared
    }
  }
  puts "views: $compared clock-to-output arcs compared between the corners"

  # clock latency as the views state it
  puts [format "%-10s %-6s %10s %10s" clock corner "min ps" "max ps"]
  foreach corner {slow fast} {
    dict for {pin arcs} [dict get $delays $corner] {
      if {[dict exists $arcs max_clock_tree_path]} {
        puts [format "%-10s %-6s %10.1f %10.1f" $pin $corner [dict get $arcs min_clock_tree_path] [dict get $arcs max_clock_tree_path]]
      }
    }
  }
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "PASS views: [dict size $ports] ports in every view, both corners"
