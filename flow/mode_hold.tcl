source flow/common.tcl

# Hold in a mode that the flow's constraints (func25) do not time, in a session of that mode, since
# one session holds one set of constraints. func10 times the 10G enable of the switch into the core
# registers on the same reference, and shift times the crossings between the core and hclk trees,
# which scan_clk drives through two test muxes. Delay on these paths costs nothing in func25, where
# they are bounded crossings.
set mode $::env(MODE)
open_stage $::env(STAGE_IN) {SS FF}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with scan_en's case
  # analysis every register behind a clock gate is untimed in this session, while sign-off times
  # them: route-2 missed hold by 110 ps at SS from scan_in[7] into a gated holding register that
  # this repair had never seen. The scan flops' SE pins carry the case analysis instead, which
  # selects SI as before and leaves the gates passing scan_clk. On route-2's database this showed
  # 13 endpoints failing hold where the port's case analysis showed none.
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  if {![llength $scan_enables]} { utl::error FLW 60 "no scan flop SE pins found for shift" }
  set_case_analysis 1 $scan_enables
}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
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
report_hold "$mode before repair"

repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_hold "$mode after repair"
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report

save_stage $::env(STAGE_OUT)
