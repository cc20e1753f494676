set modes {func25 {ref25 ref25_clk} func10 {ref10 ref10_clk}}
set corners {SS FF}
set checked_corner SS
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/figures"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# the specification's limits in ps. It gives the insertion delay as 420 ps without a tolerance, and
# 5% either side (the OCV margin of the timing budget) is the project's reading of it.
set skew_limit 80.0
set mean_target 420.0
set mean_band 21.0
set port_limit 10.0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  lappend failures $text
}
set failures {}

proc spef_file {corner} {
  expr {[info exists ::env(SPEF_$corner)] ? $::env(SPEF_$corner) : ""}
}

# the mode's constraint files, following source commands
proc constraint_files {file} {
  if {![file exists $file]} {
    fail "$file is missing"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set files [list $file]
  foreach {line name} [regexp -all -inline -line {^\s*source\s+(.*?)\s*$} $text] {
    if {[regexp {[$\[\s]} $name]} {
      fail "$file sources a computed path ($name), so its limits can't be read"
      continue
    }
    lappend files {*}[constraint_files $name]
  }
  return $files
}

# clock path slew limits, in ps
proc clock_slew_limits {sdc} {
  set limits {}
  foreach file [constraint_files $sdc] {
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {![regexp {^\s*set_max_transition\M} $line] || ![regexp -- {-clock_path\M} $line]} continue
      set value ""
      foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string is double -strict $word]} {
          set value $word
          break
        }
      }
      if {$value eq ""} {
        fail "$file:$number sets a clock path slew limit that can't be read: $line"
        continue
      }
      lappend limits $value
    }
    close $channel
  }
  return $limits
}

if {[info exists ::env(CLOCK_TREE_MODE)]} {
  source flow/common.tcl
  set mode $::env(CLOCK_TREE_MODE)
  set corner $::env(CLOCK_TREE_CORNER)
  lassign [dict get $modes $mode] clock_name reference
  set sdc $sdc_dir/$mode.sdc
  set spef [spef_file $corner]

  read_libraries $corner
  read_db $odb_file
  source $platform_dir/setRC.tcl
  set block [ord::get_db_block]

  # propagated clocks before the constraints, because they place the port delays at the mean arrival
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set mode_clock [sta::find_clock $clock_name]
  if {$mode_clock eq "NULL" || [get_full_name [lindex [$mode_clock sources] 0]] ne $reference} {
    utl::error FLW 60 "$sdc does not define $clock_name on $reference"
  }

  if {$spef ne ""} {
    utl::teeStringBegin
    read_spef $spef
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $log problem]} {
      fail "$spef: $problem"
    }
    set parasitics spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
  }

  # core registers and SRAMs
  set registers {}
  set srams {}
  set trees {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
      continue
    }
    if {![is_register $inst]} continue
    set tree [clock_tree $inst]
    dict incr trees $tree
    if {$tree eq "core"} {
      lappend registers $inst
    }
  }
  dict for {tree count} $trees {
    puts "registers on tree $tree: $count"
  }

  # port registers: the ingress inputs and ready feed them through repeaters and at most two logic
  # cells (synthesis puts the advance flops' set ahead of their AO21), and they drive the aggregation
  # outputs through repeaters and at most one (the output stage's select). Inverters count as
  # repeaters, because the scan flops have QN alone.
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(ing\d_|agg\d_ready$)} $name]} {
      set found 0
      set waiting [list [list [$bterm getNet] 2]]
      while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net logic
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set port_registers [$inst getName] $inst
              incr found
            }
            continue
          }
          set left [expr {[is_repeater $inst] ? $logic : $logic - 1}]
          if {$left < 0} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend waiting [list [$output getNet] $left]
            }
          }
        }
      }
      if {!$found} {
        fail "$name reaches no register through repeaters and two logic cells"
      }
    } elseif {[regexp {^agg\d_} $name] && [$bterm getIoType] eq "OUTPUT"} {
      set found 0
      set waiting [list [list [$bterm getNet] 1]]
      while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net logic
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} continue
        set inst [$driver getInst]
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          incr found
          continue
        }
        set left [expr {[is_repeater $inst] ? $logic : $logic - 1}]
        if {$left < 0} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend waiting [list [$input getNet] $left]
          }
        }
      }
      if {!$found} {
        fail "$name is not driven by a register through repeaters and one logic cell"
      }
    }
  }
  puts "port registers: [dict size $port_registers]"
  if {![dict size $port_registers]} {
    fail "$mode $corner finds no port registers"
  }

  # latency of the active edge from the reference pin. The derates are removed, because the 420 ps is
  # the nominal path that the 5% OCV is counted on.
  unset_timing_derate
  report_worst_slack -max
  set reference_vertex [lindex [[lindex [$mode_clock sources] 0] vertices] 0]
  foreach edge {rise fall} {
    set start($edge) [[sta::vertex_worst_arrival_path_rf $reference_vertex $edge max] arrival]
  }

  proc active_edge {inst} {
    global active_edges
    set master [[$inst getMaster] getName]
    if {![info exists active_edges($master)]} {
      set active_edges($master) ""
      foreach arcs [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set active_edges($master) [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
      }
    }
    return $active_edges($master)
  }

  proc latency {inst pin_name edge} {
    global mode_clock start
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL" || $edge eq ""} {
      return "no clock pin or active edge"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
      return "no clock arrival"
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      return "an arrival that is not a propagated clock: [$path tag]"
    }
    if {$clock ne [get_name $mode_clock]} {
      return "an arrival from $clock"
    }
    sta::time_sta_ui [expr {[$path arrival] - $start([expr {$mark eq "^" ? "rise" : "fall"}])}]
  }

  set times {}
  foreach inst $registers {
    set time [latency $inst CLK [active_edge $inst]]
    if {![string is double -strict $time]} {
      fail "$mode $corner [plain_name $inst]/CLK has $time"
      continue
    }
    dict set times [$inst getName] $time
  }
  set sram_times {}
  foreach inst $srams {
    set time [latency $inst clk rise]
    if {![string is double -strict $time]} {
      fail "$mode $corner [plain_name $inst]/clk has $time"
      continue
    }
    lappend sram_times $time
    puts [format "SRAM %s %.1f ps" [plain_name $inst] $time]
  }

  # figures
  set count [dict size $times]
  set result [dict create mode $mode corner $corner reference $reference registers $count \
    port_registers [dict size $port_registers] parasitics $parasitics]
  if {$count} {
    set sorted [lsort -real -stride 2 -index 1 $times]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / $count}]
    lassign [lrange $sorted 0 1] earliest minimum
    lassign [lrange $sorted end-1 end] latest maximum
    dict set result mean $mean
    dict set result min $minimum
    dict set result max $maximum
    dict set result skew [expr {$maximum - $minimum}]
    dict set result earliest [plain_name [$block findInst $earliest]]
    dict set result latest [plain_name [$block findInst $latest]]

    set spread 0.0
    dict set result port_register none
    dict for {name inst} $port_registers {
      if {![dict exists $times $name]} {
        fail "$mode $corner port register [plain_name $inst] is not timed on the core tree"
        continue
      }
      set offset [expr {[dict get $times $name] - $mean}]
      if {abs($offset) > abs($spread)} {
        set spread $offset
        dict set result port_register [plain_name $inst]
      }
    }
    dict set result spread $spread
  } else {
    fail "$mode $corner has no core registers"
  }
  if {[llength $srams] != 8} {
    fail "$mode $corner finds [llength $srams] SRAMs, expected 8"
  }
  if {[llength $sram_times]} {
    dict set result sram_min [tcl::mathfunc::min {*}$sram_times]
    dict set result sram_max [tcl::mathfunc::max {*}$sram_times]
  }

  # clock path slew, against the tightest limit that the constraints set
  set limits [clock_slew_limits $sdc]
  if {[llength $limits]} {
    set slew_limit [tcl::mathfunc::min {*}$limits]
    set waiting {}
    foreach clock [all_clocks] {
      foreach source [$clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
          lappend waiting [$bterm getNet]
        }
      }
    }
    set seen {}
    set worst 0.0
    set over 0
    set pins 0
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} continue
        incr pins
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit && [incr over] <= 10} {
          fail [format "%s %s slew %.1f ps at %s, limit %.1f ps" $mode $corner $slew [get_full_name $pin] $slew_limit]
        }
        if {[$iterm isInputSignal] && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend waiting [$output getNet]
            }
          }
        }
      }
    }
    if {$over > 10} {
      fail "$mode $corner [expr {$over - 10}] more clock pins over the slew limit"
    }
    puts [format "clock slew: %d pins, worst %.1f ps, limit %.1f ps" $pins $worst $slew_limit]
    dict set result slew_limit $slew_limit
    dict set result worst_slew $worst
  } else {
    puts "clock slew: the constraints set no clock path limit"
  }

  dict set result failures $failures
  set channel [open $::env(CLOCK_TREE_RESULT) w]
  puts $channel $result
  close $channel
  exit 0
}

# inputs
if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "no database, set ODB to an existing file"
}
foreach corner $corners {
  set spef [spef_file $corner]
  if {$spef ne "" && ![file exists $spef]} {
    fail "$spef is missing"
  }
}
if {[llength $failures]} {
  exit 1
}
file mkdir $out_dir

# one session for each mode and corner, because several corners in one session mix latencies. The
# sessions take this one's thread count, which flow/common.tcl reads from THREADS.
set ::env(THREADS) [ord::thread_count]
set results {}
foreach corner $corners {
  foreach mode [dict keys $modes] {
    set ::env(CLOCK_TREE_MODE) $mode
    set ::env(CLOCK_TREE_CORNER) $corner
    set ::env(CLOCK_TREE_RESULT) $out_dir/clock_tree_${mode}_$corner.result
    set log $out_dir/clock_tree_${mode}_$corner.log
    file delete $::env(CLOCK_TREE_RESULT)
    puts "measuring $mode at $corner, log $log"
    if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) [info script] >& $log}] ||
        ![file exists $::env(CLOCK_TREE_RESULT)]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
      set lines [regexp -all -inline -line {^(?:\[ERROR|Error).*$} $text]
      if {![llength $lines]} {
        set lines [lrange [split [string trimright $text] \n] end-2 end]
      }
      fail "the $mode session at $corner stopped, see $log\n[join $lines \n]"
      continue
    }
    set channel [open $::env(CLOCK_TREE_RESULT)]
    set result [read $channel]
    close $channel
    foreach text [dict get $result failures] {
      fail $text
    }
    lappend results $result
  }
}

# limits at the slow corner
puts [format "%-7s %-6s %-10s %8s %8s %8s %8s %8s %10s %9s" mode corner reference "mean ps" "min ps" \
  "max ps" "skew ps" "port ps" registers parasitic]
foreach result $results {
  if {![dict exists $result mean]} continue
  foreach key {mode corner reference mean min max skew spread registers parasitics earliest latest port_register} {
    set $key [dict get $result $key]
  }
  puts [format "%-7s %-6s %-10s %8.1f %8.1f %8.1f %8.1f %+8.1f %10d %9s" $mode $corner $reference \
    $mean $min $max $skew $spread $registers $parasitics]
  if {$corner ne $checked_corner} continue
  if {$skew > $skew_limit} {
    fail [format "%s %s skew %.1f ps from %s to %s, limit %.0f ps" $mode $corner $skew $earliest $latest $skew_limit]
  }
  if {abs($mean - $mean_target) > $mean_band} {
    fail [format "%s %s mean latency %.1f ps, target %.0f +- %.0f ps" $mode $corner $mean $mean_target $mean_band]
  }
  if {abs($spread) > $port_limit} {
    fail [format "%s %s port register %s is %+.1f ps from the mean, limit %.0f ps" $mode $corner \
      $port_register $spread $port_limit]
  }
}

set csv $out_dir/clock_tree.csv
set channel [open $csv w]
puts $channel "mode,corner,reference_pin,mean_ps,min_ps,max_ps,skew_ps,port_register_spread_ps,registers,sram_min_ps,sram_max_ps,parasitics"
foreach result $results {
  if {![dict exists $result mean]} continue
  set row [list [dict get $result mode] [dict get $result corner] [dict get $result reference]]
  foreach key {mean min max skew} {
    lappend row [format %.1f [dict get $result $key]]
  }
  lappend row [format %.1f [expr {abs([dict get $result spread])}]]
  lappend row [dict get $result registers]
  foreach key {sram_min sram_max} {
    lappend row [expr {[dict exists $result $key] ? [format %.1f [dict get $result $key]] : ""}]
  }
  lappend row [dict get $result parasitics]
  puts $channel [join $row ,]
}
close $channel
puts "figures in $csv"

if {[llength $failures]} {
  puts "clock_tree_figures: [llength $failures] failures"
  exit 1
}
puts "clock_tree_figures: every limit met at $checked_corner"
