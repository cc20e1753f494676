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

repair_timing -hold -hold_margin 10 -max_buffer_percent 10
unset_dont_touch $ready_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_hold "$mode after repair"
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report

save_stage $::env(STAGE_OUT)
