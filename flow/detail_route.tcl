source flow/common.tcl

open_stage 11_global_route

set drc_report $build_dir/reports/detail_route_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
save_stage 12_detail_route_before_antennas

# each repair round costs another routing pass, so at most two
for {set round 0} {$round < 2} {incr round} {
  if {![repair_antennas -ratio_margin 10]} {
    break
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt

save_stage 12_detail_route
