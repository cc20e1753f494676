source flow/common.tcl
source flow/mode_session.tcl

# Hold in a mode that the flow's constraints (func25) do not time, in a session of that mode, since
# one session holds one set of constraints. func10 times the 10G enable of the switch into the core
# registers on the same reference, and shift times the crossings between the core and hclk trees,
# which scan_clk drives through two test muxes. Delay on these paths costs nothing in func25, where
# they are bounded crossings.
set mode $::env(MODE)
open_mode_session $mode $::env(STAGE_IN)
estimate_parasitics -placement
refresh_port_references

set report $build_dir/reports/mode_hold_$mode.rpt
file mkdir [file dirname $report]
close [open $report w]
proc report_hold {title} {
  global report
  set channel [open $report a]
  puts $channel $title
  close $channel
  report_worst_slack -min >> $report
  report_worst_slack -max >> $report
  report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
set_hold_margins 0
report_hold "$mode before repair"

# The ready paths into the advance flops have about 10 ps of setup in func25, whose repair alone
# decides their hold: func10 times the same wires against a longer period, so a buffer that its
# repair put there would cost func25's setup. They are kept from this repair only.
set ready_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_egress.advance* [plain_name $inst]] && [is_register $inst]} {
    lappend ready_nets [get_nets -of_objects [sta::find_pin [plain_name $inst]/D]]
  }
}
set_dont_touch $ready_nets
puts "advance flops kept from the repair: [llength $ready_nets]"

# func10 also times the rate status (the 10G enable, on ref10 ahead of the tree, about 280 ps before
# the core registers) into the time counter. The path is real: the last 10G edge of a switch to 25G
# clocks the counter as the status falls. Its repair had put about 300 ps of buffers into the
# counter's adder, which func25's loop shares (route-5, review L9). The logic behind the status's
# own buffer tree is kept from this repair, which then delays the status's nets ahead of it, where
# func25 has its 1,706.7 ps crossing bound to spare.
proc rate_status_logic_nets {} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clock_switch.u_sync10.q* [plain_name $inst]] && [is_register $inst]} {
      lappend sources $inst
    }
  }
  if {[llength $sources] != 1} {
    utl::error FLW 41 "expected one rate status register, found [llength $sources]"
  }
  set queue {}
  foreach iterm [[lindex $sources 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0 $iterm]
    }
  }
  set kept {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net behind_logic driver
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {$behind_logic} {
      lappend kept [get_nets -of_objects [sta::find_pin "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      set logic [expr {$behind_logic || ![is_repeater $inst]}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $logic $out]
        }
      }
    }
  }
  return $kept
}
set status_nets {}
if {$mode eq "func10"} {
  estimate_parasitics -placement
  set status_nets [rate_status_logic_nets]
  set_dont_touch $status_nets
  puts "rate status logic nets kept from the repair: [llength $status_nets]"
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 10
unset_dont_touch $ready_nets
if {[llength $status_nets]} {
  unset_dont_touch $status_nets
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_hold "$mode after repair"
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report

save_stage $::env(STAGE_OUT)
