source flow/common.tcl

open_stage 6_global_place
set block [ord::get_db_block]
set chains 16

# scan flops by tree
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
  set tree [clock_tree $inst]
  if {$tree ni {core hclk}} {
    utl::error FLW 20 "[plain_name $inst] is clocked from $tree, on neither the core nor the hclk tree"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $tree]
}
set count [llength $flops]
puts "scan flops: $count"

# Chain neighbours on different clock groups carry the groups' skew into an SI hold check in every
# mode, since the scan flops check SI against CLK without a condition. So each chain runs through the
# registers of one clock group (the net on their clock pins before the tree) in placement order, and
# passes to the next group only where the group ends. The free trees' registers are grouped by tile,
# which the tree builder's leaf clusters roughly follow. The hclk registers form one run, so that each
# chain passes between the trees at most twice.
set tile 15.0
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach flop $flops {
  lassign $flop inst x y tree
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$tree eq "hclk"} {
    set key hclk
  } elseif {$driver ne "" && [string match *dbITerm* $driver] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set key [$net getName]
  } else {
    set key [format "free_%d_%d" [expr {int($x / $dbu / $tile)}] [expr {int($y / $dbu / $tile)}]]
  }
  dict lappend groups $key $flop
  set group_of($inst) $key
}
puts "clock groups for stitching: [dict size $groups]"

# groups in a serpentine over columns of the core, by their centres
set column_width 20.0
set segments {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set column [expr {int($centre_x / $dbu / $column_width)}]
  set rank [expr {$column % 2 ? -$centre_y : $centre_y}]
  lappend segments [list $column $rank $members]
}
set segments [lsort -integer -index 0 [lsort -real -index 1 $segments]]

# inside a group, each next register is the nearest one left
proc nearest_order {members from_x from_y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 1] - $from_x) + abs([lindex $flop 2] - $from_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $flop
    set from_x [lindex $flop 1]
    set from_y [lindex $flop 2]
  }
  return $order
}

set sequence {}
set from_x 0
set from_y 0
foreach segment $segments {
  set ordered [nearest_order [lindex $segment 2] $from_x $from_y]
  set sequence [concat $sequence $ordered]
  set from_x [lindex $ordered end 1]
  set from_y [lindex $ordered end 2]
}

# equal cuts of that sequence. No chain may end on a synchronizer's first stage, whose output must
# reach its second stage alone, so the last register that may end it moves to the end.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set order [lrange $sequence $first $last]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index 0]]} break
  }
  if {$index < 0} {
    utl::error FLW 21 "every flop that could end chain $chain is a synchronizer's first stage"
  }
  if {$index < [llength $order] - 1} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    puts "chain $chain: [plain_name [lindex $order end 0]] moved to the end"
  }
  lappend orders $order
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a buffer between each scan port and its chain, placed at the port, as at every other port
proc port_buffer {name port from to} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$primary_vt]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
set lockups 0
set all_joins 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_${chain}_port"]
    $in_port connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer "scan_in_buffer_$chain" $in_port $port_net $net

  set previous ""
  set joins 0
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    if {$previous ne "" && $group_of($inst) ne $group_of([lindex $previous 0])} {
      incr joins
    }
    if {$previous ne "" && [lindex $flop 3] ne [lindex $previous 3]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [lindex $flop 1] [lindex $flop 2]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $flop
  }

  # scan_out leaves its tie cell for the chain's last flop
  set tie [$out_port getNet]
  $out_port disconnect
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $out_port connect $port_net
  port_buffer "scan_out_buffer_$chain" $out_port $net $port_net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $cell
  }
  set hclk_count [llength [lsearch -all -index 3 [lindex $orders $chain] hclk]]
  puts [format "chain %2d: %d flops, %d on hclk, %d joins between clock groups" $chain [llength [lindex $orders $chain]] $hclk_count $joins]
  incr all_joins $joins
}
puts "lockup latches: $lockups, joins between clock groups: $all_joins"

# legal places for the lockup latches and every other cell, so that the keep-outs can be checked here
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

save_stage 7_stitch
