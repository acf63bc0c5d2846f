lassign $argv views_dir bad_dir
set views_dir [file normalize $views_dir]
set bad_dir [file normalize $bad_dir]
set check [file join [file dirname [file normalize [info script]]] views_check.tcl]
set views {nbrx.lef nbrx.v nbrx_pg.v nbrx.spef nbrx_slow.lib nbrx_fast.lib}

# status and output of the check on one folder
proc run_check {folder} {
  set status [catch {exec tclsh $::check $folder 2>@1} output]
  return [list $status $output]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# the undamaged views must pass first, or no fault can be judged
lassign [run_check $views_dir] status good_output
if {$status != 0} {
  puts $good_output
  puts "FAIL views_bad: the check does not pass the undamaged views in $views_dir"
  exit 1
}

# faults: name, damaged view, expected message
set faults {
  missing_view   nbrx_pg.v      "nbrx_pg.v is missing"
  empty_view     nbrx.spef      "nbrx.spef is empty"
  cut_spef       nbrx.spef      "net sections and"
  missing_pin    nbrx.lef       "nbrx.lef has no pin dfe_i\[3\]"
  supply_layer   nbrx.lef       "pin VDD is not a POWER pin on M9"
  slow_in_fast   nbrx_fast.lib  "not below the slow corner's"
}

set missed 0
foreach {fault view message} $faults {
  set folder $bad_dir/$fault
  file delete -force $folder
  file mkdir $folder
  foreach name $views {
    if {$name ne $view} {
      file link -symbolic $folder/$name $views_dir/$name
    }
  }
  switch $fault {
    missing_view {}
    empty_view {
      write_file $folder/$view ""
    }
    cut_spef {
      # up to the tenth net section, which stays open
      set source [open $views_dir/$view]
      set target [open $folder/$view w]
      set nets 0
      while {[gets $source line] >= 0 && $nets < 10} {
        puts $target $line
        if {[string match "\\*D_NET *" $line]} {
          incr nets
        }
      }
      close $source
      close $target
    }
    missing_pin {
      set text [read_file $views_dir/$view]
      regsub {\n  PIN dfe_i\[3\]\n.*?\n  END dfe_i\[3\]} $text "" text
      write_file $folder/$view $text
    }
    supply_layer {
      set text [read_file $views_dir/$view]
      set first [string first "\n  PIN VDD\n" $text]
      set last [string first "\n  END VDD\n" $text $first]
      set pin [string map {"LAYER M9 ;" "LAYER M8 ;"} [string range $text $first $last]]
      write_file $folder/$view [string replace $text $first $last $pin]
    }
    slow_in_fast {
      # the symptom of a fast view written with both corners loaded: the slow arcs under the fast name
      set text [read_file $views_dir/nbrx_slow.lib]
      set fast [read_file $views_dir/nbrx_fast.lib]
      regexp {nom_voltage\s*:\s*[\d.]+;} $fast fast_voltage
      regsub {library \(nbrx_slow\)} $text {library (nbrx_fast)} text
      regsub {nom_voltage\s*:\s*[\d.]+;} $text $fast_voltage text
      write_file $folder/$view $text
    }
  }
  lassign [run_check $folder] status output
  if {$status == 0} {
    puts "FAIL views_bad: $fault passed the check"
    incr missed
  } elseif {[string first $message $output] < 0} {
    puts $output
    puts "FAIL views_bad: $fault failed without the message '$message'"
    incr missed
  } elseif {[string first $message $good_output] >= 0} {
    puts "FAIL views_bad: '$message' is printed for the undamaged views too"
    incr missed
  } else {
    puts "views_bad: $fault rejected ($message)"
  }
}

if {$missed} {
  exit 1
}
puts "PASS views_bad: the check rejected all [expr {[llength $faults] / 3}] damaged copies"
