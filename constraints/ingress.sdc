set ingress_inputs [get_ports {ing*_valid ing*_sop ing*_eop ing*_empty[*] ing*_data[*]}]
set ingress_delay [expr {0.40 * [get_property [get_clocks $core_clock] period]}]
set outside [at_mean_arrival $core_clock]

set_input_delay {*}$outside -max $ingress_delay $ingress_inputs
set_input_delay {*}$outside -min 0.0 $ingress_inputs
