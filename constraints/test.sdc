create_clock -name scan -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan]
set_clock_uncertainty -hold 10.0 [get_clocks scan]

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_delay [expr {0.40 * [get_property [get_clocks scan] period]}]
set outside [at_mean_arrival scan]

set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

set functional_inputs [get_ports {ing*_valid ing*_sop ing*_eop ing*_empty[*] ing*_data[*] agg*_ready \
  hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {agg*_valid agg*_sop agg*_eop agg*_empty[*] agg*_data[*] hreadyout hresp hrdata[*]}]

# with scan_en high every scan flop takes SI, so the functional inputs are never captured and the
# functional outputs carry chain contents that the tester does not read. The delays give the timer
# the launch and capture that the cut removes.
set_input_delay -clock scan 0.0 $functional_inputs
set_output_delay -clock scan 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# the clock switch keeps running on the references in shift and meets the core only through its rate
# status and the rate select, which change at most once a scan period
set_max_delay -ignore_clock_latency -from [get_clocks {ref25 ref10}] -to [get_clocks scan] 10000.0
set_max_delay -ignore_clock_latency -from [get_clocks scan] -to [get_clocks {ref25 ref10}] 10000.0
set_false_path -hold -from [get_clocks {ref25 ref10}] -to [get_clocks scan]
set_false_path -hold -from [get_clocks scan] -to [get_clocks {ref25 ref10}]

# each branch of the switch passes its enable to the other through a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks ref25] -to [get_clocks ref10] 853.333
set_max_delay -ignore_clock_latency -from [get_clocks ref10] -to [get_clocks ref25] 853.333
set_false_path -hold -from [get_clocks ref25] -to [get_clocks ref10]
set_false_path -hold -from [get_clocks ref10] -to [get_clocks ref25]
