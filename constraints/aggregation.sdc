set aggregation_outputs [get_ports {agg*_valid agg*_sop agg*_eop agg*_empty[*] agg*_data[*]}]
set aggregation_ready [get_ports {agg0_ready agg1_ready}]
set aggregation_delay [expr {0.65 * [get_property [get_clocks $core_clock] period]}]
set outside [at_mean_arrival $core_clock]

set_output_delay {*}$outside -max $aggregation_delay $aggregation_outputs
set_output_delay {*}$outside -min 0.0 $aggregation_outputs

set_input_delay {*}$outside -max $aggregation_delay $aggregation_ready
set_input_delay {*}$outside -min 0.0 $aggregation_ready
