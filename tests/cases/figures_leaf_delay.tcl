# sixteen buffers after the core leaf buffer with the fewest registers (at least three), so that its
# registers arrive far later than the rest of the tree, which clock_tree_figures must refuse
source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set chosen ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] < 3 || [clock_tree [lindex $registers 0]] ne "core"} continue
  if {$chosen eq "" || [llength $registers] < [llength $chosen_registers]} {
    set chosen $inst
    set chosen_registers $registers
  }
}
if {$chosen eq ""} {
  utl::error FLW 72 "the core tree has no leaf buffer with three registers or more"
}

set leaf [[$chosen findITerm Y] getNet]
set loads {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
lassign [$chosen getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set net $leaf
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master figures_leaf_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block figures_leaf_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

set channel [open [file rootname $::env(CASE_DB)].registers w]
foreach inst $chosen_registers {
  puts $channel [plain_name $inst]
}
close $channel
puts "sixteen buffers after [plain_name $chosen], ahead of [llength $loads] loads"
write_db $::env(CASE_DB)
