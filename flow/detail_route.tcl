source flow/common.tcl

open_stage 11_global_route

# passes of the router and rounds of antenna repair, which make bounds for a quick pass
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 30}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]

set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $build_dir/reports/detail_route_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report \
  -droute_end_iter $passes -drc_report_iter_step 10 -verbose 1
save_stage 12_detail_route_before_antennas

# each repair round costs another routing pass
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![repair_antennas -ratio_margin 10]} {
    break
  }
  detailed_route -output_drc $drc_report \
    -droute_end_iter $passes -verbose 1
}
check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt

save_stage 12_detail_route
