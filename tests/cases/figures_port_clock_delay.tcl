# ten buffers between the leaf and the clock pin of the port register behind ing3_data[7], so that it
# stands far from the mean latency, which clock_tree_figures must refuse
source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set register ""
set net [[$block findBTerm {ing3_data[7]}] getNet]
while {$register eq ""} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set register $inst
      break
    }
    if {[is_repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$register eq "" && $next eq "NULL"} {
    utl::error FLW 71 "ing3_data\[7\] reaches no register through repeaters"
  }
  set net $next
}

set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
lassign [$register getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master figures_port_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  set leaf [odb::dbNet_create $block figures_port_delay_net_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
}
$clock_pin connect $leaf

set channel [open [file rootname $::env(CASE_DB)].registers w]
puts $channel [plain_name $register]
close $channel
puts "ten buffers ahead of [plain_name $register]/CLK"
write_db $::env(CASE_DB)
