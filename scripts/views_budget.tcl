#!/usr/bin/env tclsh

lassign $argv mode sdc_file pins_file out_file
if {$out_file eq ""} {
  puts stderr "usage: views_budget.tcl MODE MODE_SDC PINS_CSV OUT_SDC"
  exit 2
}

# the insertion delay that the neighbours balance to, in the SDC's ps
set insertion 420.0
set core_clocks {func25 ref25 func10 ref10 shift scan}
set core_clock [dict get $core_clocks $mode]

# bus widths, so that a whole bus can be written as bus[*]
set channel [open $pins_file]
gets $channel
set widths {}
while {[gets $channel line] >= 0} {
  set name [lindex [split $line ,] 0]
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict incr widths $bus
  }
}
close $channel

proc port_list {ports} {
  global widths
  set buses {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict incr buses $bus
    } else {
      lappend names $port
    }
  }
  dict for {bus count} $buses {
    if {$count == [dict get $widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      foreach port $ports {
        if {[string match "$bus\\\[*" $port]} {
          lappend names $port
        }
      }
    }
  }
  return [lsort -dictionary $names]
}

# whole commands, continuation lines joined
set channel [open $sdc_file]
set commands {}
set pending ""
while {[gets $channel line] >= 0} {
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1] " "
    continue
  }
  append pending $line
  lappend commands [regsub -all {\s+} [string trim $pending] " "]
  set pending ""
}
close $channel

set clocks {}
set delays {}
set boundary {}
set exceptions {}
set cases {}
foreach command $commands {
  set word [lindex [split $command] 0]
  switch -- $word {
    create_clock - set_clock_uncertainty {
      lappend clocks $command
    }
    set_input_delay - set_output_delay - set_driving_cell - set_load {
      if {![regexp {^(.*?) \[get_ports \{([^\}]*)\}\]$} $command -> head port]} {
        error "cannot read: $command"
      }
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $head "" head
      set group [expr {$word in {set_input_delay set_output_delay} ? "delays" : "boundary"}]
      dict lappend $group $head $port
    }
    set_case_analysis {
      if {[string match {*get_ports*} $command]} {
        lappend cases $command
      }
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {[string match {*get_ports*} $command] && ![regexp {get_pins|get_cells} $command]} {
        lappend exceptions $command
      }
    }
  }
}

proc emit {channel head ports} {
  set names [port_list $ports]
  if {[llength $names] <= 4} {
    puts $channel "$head \[get_ports {$names}\]"
    return
  }
  puts $channel "$head \[get_ports {\\"
  for {set index 0} {$index < [llength $names]} {incr index 6} {
    puts $channel "  [lrange $names $index [expr {$index + 5}]] \\"
  }
  puts $channel "}\]"
}

set channel [open $out_file w]
puts $channel "# tarsier_tsi port budgets in $mode for the top, in ps. The delays are those signed off, with ideal"
puts $channel "# clocks, and count from the clock edge at the block's port registers."
puts $channel ""
foreach command $clocks {
  puts $channel $command
}
if {$mode ne "shift"} {
  puts $channel "set_clock_latency $insertion \[get_clocks {$core_clock}\]"
}
puts $channel ""
foreach command $cases {
  puts $channel $command
}
puts $channel ""
dict for {head ports} $delays {
  emit $channel $head $ports
}
puts $channel ""
dict for {head ports} $boundary {
  emit $channel $head $ports
}
puts $channel ""
foreach command $exceptions {
  regsub -all {\[list ((?:\[get_ports \{[^\}]*\}\] ?)+)\]} $command {[get_ports {PORTS<\1>}]} command
  while {[regexp {PORTS<([^>]*)>} $command -> inner]} {
    set ports [regexp -all -inline {[^\s\{\}\[\]]+\[?\d*\]?} [regsub -all {get_ports} $inner ""]]
    set command [string map [list "PORTS<$inner>" [port_list $ports]] $command]
  }
  puts $channel $command
}
close $channel
puts "$out_file: [llength $clocks] clock lines, [dict size $delays] delay groups, [dict size $boundary] boundary groups, [llength $exceptions] exceptions"
