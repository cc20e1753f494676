source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

source scripts/pending_rows.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set frozen_outline [expr {abs($core_width - 203.472) <= 0.001 && abs($core_height - 285.120) <= 0.001}]

# starting utilization and aspect
set srams {}
set sram_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
  miss "the database does not carry the synthesized cell area"
} else {
  set utilization [expr {100.0 * ([$recorded getValue] + $sram_area) / ($core_width * $core_height)}]
  if {abs($utilization - 52.0) > 0.5} {
    if {[listed starting_utilization] && $frozen_outline} {
      puts [format "LISTED: starting utilization %.2f%%, target 52%% (signoff/pending)" $utilization]
      incr listed_misses
    } else {
      miss [format "starting utilization %.2f%%, target 52%%" $utilization]
    }
  }
  puts [format "starting utilization %.2f%%" $utilization]
}

# the outline frozen with the RTL, which every later netlist keeps
if {!$frozen_outline} {
  miss [format "core %.3f x %.3f um, the frozen outline is 203.472 x 285.120 um" $core_width $core_height]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.4) > 0.02} {
  miss [format "core aspect %.3f, target 1.4" $aspect]
}
puts [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]

# SRAM rows: ports 0 to 3 flush with the top edge and 4 to 7 with the bottom, west to east, R0
if {[llength $srams] != 8} {
  miss "[llength $srams] SRAMs, expected 8"
}
set columns {}
foreach inst $srams {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {![regexp {gen_port\[(\d)\]} $name -> port]} {
    miss "$name belongs to no port"
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    miss "$name is turned [$inst getOrient], expected R0"
  }
  if {$port < 4 && [$box yMax] != [$core yMax]} {
    miss "$name is not flush with the core's top edge"
  }
  if {$port >= 4 && [$box yMin] != [$core yMin]} {
    miss "$name is not flush with the core's bottom edge"
  }
  dict set columns [expr {$port / 4}] [expr {$port % 4}] $inst
}

# keep-outs: a 2 um halo on every face, a 10 um channel with the halo on the west, nothing placed inside
set halo 2.0
set channel 10.0
dict for {row members} $columns {
  set west [$core xMin]
  for {set column 0} {$column < 4} {incr column} {
    if {![dict exists $members $column]} {
      miss "SRAM row [expr {$row ? "south" : "north"}] has no SRAM in column $column"
      continue
    }
    set inst [dict get $members $column]
    set box [$inst getBBox]
    set gap [um [expr {[$box xMin] - $west}]]
    set wanted [expr {$column == 0 ? $channel : $channel + $halo}]
    if {$gap < $wanted - 0.5 || ($column > 0 && $gap > $wanted + 0.5)} {
      miss [format "%s has %.2f um west of it, expected %s%.1f" [plain_name $inst] $gap [expr {$column ? "" : "at least "}] $wanted]
    }
    set west [$box xMax]
    set keep [$inst getHalo]
    if {$keep eq "NULL"} {
      miss "[plain_name $inst] has no halo"
      continue
    }
    foreach side {xMin yMin xMax yMax} {
      if {abs([um [$keep $side]] - $halo) > 0.001} {
        miss [format "%s halo %s is %.3f um, expected %.1f" [plain_name $inst] $side [um [$keep $side]] $halo]
      }
    }
  }
}
set halo_boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  set keep [expr {round($halo * $dbu)}]
  lappend halo_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep $halo_boxes {
    lassign $keep x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {[incr intruders] <= 5} {
        miss "[plain_name $inst] lies inside an SRAM keep-out"
      }
    }
  }
}
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells lie inside SRAM keep-outs"
}

# pin sides and order
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc side_of {box} {
  global die
  lassign $box x1 y1 x2 y2
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  if {$y2 == [$die yMax]} { return north }
  if {$y1 == [$die yMin]} { return south }
  return inside
}

set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $name]
  if {![llength $box]} {
    miss "$name is not placed"
    continue
  }
  set side [side_of $box]
  if {[regexp {^ing(\d)_} $name -> port]} {
    set wanted west
    dict lappend groups ing$port [lindex $box 1]
  } elseif {[regexp {^agg(\d)_} $name -> port]} {
    set wanted east
    dict lappend groups agg$port [lindex $box 1]
  } elseif {[regexp {^(ref25_clk|ref10_clk|core_rst_n|rate_strap|scan_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
    set wanted south
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    miss "$name is on the $side edge, expected $wanted"
  }
}
for {set port 0} {$port < 7} {incr port} {
  set next [expr {$port + 1}]
  if {[dict exists $groups ing$port] && [dict exists $groups ing$next] &&
      [tcl::mathfunc::min {*}[dict get $groups ing$port]] <= [tcl::mathfunc::max {*}[dict get $groups ing$next]]} {
    miss "ing$port pins are not all north of ing$next"
  }
}
if {[dict exists $groups agg0] && [dict exists $groups agg1]} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  if {[tcl::mathfunc::min {*}[dict get $groups agg0]] < $middle || [tcl::mathfunc::max {*}[dict get $groups agg1]] > $middle} {
    miss "agg0 pins are not all in the north half and agg1 in the south half"
  }
}

# routing layers
set tech [ord::get_db_tech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set names [lmap level [list $lowest $highest] { expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"} }]
if {$names ne {M2 M7}} {
  miss "signal routing layers are [join $names -], expected M2-M7"
}

# scan chains: traced from each scan_in port through repeaters, balanced within 10%, a lockup latch at
# each change of tree, none ending on a synchronizer's first stage
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_next {net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFHx1_* $master]) || ($pin eq "D" && [string match DLLx1_* $master])} {
        return $inst
      }
      if {[is_repeater $inst]} {
        lappend waiting [output_of $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return ""
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set step [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set previous ""
  set last ""
  while {$step ne "" && ![string match *dbBTerm* $step]} {
    set master [[$step getMaster] getName]
    if {[string match SDFHx1_* $master]} {
      incr length
      set tree [clock_tree $step]
      if {$previous ne "" && $tree ne [clock_tree $previous] && ![string match DLLx1_* [[$last getMaster] getName]]} {
        miss "chain $chain passes from [clock_tree $previous] to $tree at [plain_name $step] without a lockup latch"
      }
      set previous $step
    }
    set last $step
    set step [chain_next [output_of $step]]
  }
  if {$step eq "" || [$step getName] ne "scan_out\[$chain\]"} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [string match SDFHx1_* [[$last getMaster] getName]] && [is_first_stage $last]} {
    miss "chain $chain ends on [plain_name $last], a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  miss "the chains hold $chained of $flops scan flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  miss "chain lengths run from $shortest to $longest flops, more than 10% apart"
}
puts "chains: $lengths"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: every target met but $listed_misses listed in signoff/pending"
