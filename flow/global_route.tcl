source flow/common.tcl

open_stage 10_cts_repair {SS FF}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion $build_dir/reports/congestion.rpt
file mkdir [file dirname $congestion]
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
refresh_port_references

# repair with routed wire lengths, rerouting only the nets that the repairs touched; test_mode and
# scan_en are free for it, since their case analysis hides their loads. Route-2's sign-off read 56
# pins over the 0.32 ns slew limit at SS on routed signal nets (up to 0.43 ns, hrdata flops driving
# their port and the next chain's SI among them), where this repair had met the limit on global
# route's estimate: the margins leave room for the extracted wires. Route-4 still read 0.339 ns at
# the end of an 81 um net from an AO21x1 in the aligner, so wires longer than 60 um get a buffer.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25 -cap_margin 15 -max_wire_length 60
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# Setup has a 20 ps margin, since route-4's aggregation outputs had +2.4 ps here and -18.5 ps after
# routing. Hold is mostly left to the repair after the tree: on route-4's database, with 4,763
# endpoints failing here, the hold repair made no progress in ten minutes.
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold in func25 again, on global route's wires, now that the ports count from the register that
# sign-off chooses: with that reference, route-6's global-route database read -13.0 ps at FF on the
# ready path into merge 0's advance[5] and its extracted wires -16.6 ps, 3.6 ps apart (trial
# port-reference). The margin covers that; what the extracted wires take beyond it is left to the
# threshold-voltage ECO on the routed database.
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# antennas before detailed routing, with margin, since long rerouted nets break the ratio again
repair_antennas -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas

save_stage 11_global_route

set report $build_dir/reports/global_route.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_design_area >> $report

