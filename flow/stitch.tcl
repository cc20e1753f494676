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

# one strip of the core a chain, west to east, with equal counts
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend strips [lrange $flops $first $last]
}

# each chain runs north up the west half of its strip and back south down the east half, core flops
# first, then the hclk flops behind a lockup latch. No chain may end on a synchronizer's first stage,
# whose output must reach its second stage alone. Where no hclk flop of the strip may end it, the hclk
# flops come first and the core flops behind the latch, which the latch serves as well, since it is
# clocked by the flop ahead of it.
proc last_not_first_stage {segment} {
  for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $segment $index 0]]} {
      return [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
    }
  }
  return ""
}

set orders {}
foreach strip $strips {
  set core_flops {}
  set hclk_flops {}
  foreach flop $strip {
    if {[lindex $flop 3] eq "core"} {
      lappend core_flops $flop
    } else {
      lappend hclk_flops $flop
    }
  }
  set core_flops [lsort -integer -index 1 $core_flops]
  set split [expr {[llength $core_flops] / 2}]
  set north [lsort -integer -index 2 [lrange $core_flops 0 [expr {$split - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $core_flops $split end]]
  set core_flops [concat $north $south]
  set hclk_flops [lsort -integer -decreasing -index 2 $hclk_flops]
  set order ""
  if {[llength $hclk_flops]} {
    set ending [last_not_first_stage $hclk_flops]
    if {[llength $ending]} {
      set order [concat $core_flops $ending]
    }
  }
  if {$order eq ""} {
    set ending [last_not_first_stage $core_flops]
    if {![llength $ending]} {
      utl::error FLW 21 "every flop that could end chain [llength $orders] is a synchronizer's first stage"
    }
    set order [concat $hclk_flops $ending]
    if {[llength $hclk_flops]} {
      puts "chain [llength $orders]: hclk flops first, since none of them may end it"
    }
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
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    if {$previous ne "" && [lindex $flop 3] ne [lindex $previous 3]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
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
  puts [format "chain %2d: %d flops, %d on hclk" $chain [llength [lindex $orders $chain]] $hclk_count]
}
puts "lockup latches: $lockups"

# legal places for the lockup latches and every other cell, so that the keep-outs can be checked here
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

save_stage 7_stitch
