set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set outside [at_mean_arrival hclk]

set_input_delay {*}$outside -max 2000.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs

set_output_delay {*}$outside -max 2000.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
