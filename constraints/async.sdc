set async_inputs [get_ports {pps_in time_load_in core_rst_n rate_strap}]

# 1PPS, time load and the core reset are asynchronous and rate_strap is static, and each enters through
# a synchronizer or a reset synchronizer, so only its wire to the first stage is bounded. The input delay
# gives the timer a launch clock, and the bound replaces the setup check that it would imply.
set_input_delay -clock $async_clock 0.0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs $async_bound
set_false_path -hold -from $async_inputs

# In the functional modes hresetn is a synchronous input of hclk with the AHB budget. In shift it
# reaches only scan flops whose SE is held, so it is bounded like the static inputs.
if {[info exists async_hclk]} {
  set_input_delay -clock $async_hclk 0.0 [get_ports hresetn]
  set_max_delay -ignore_clock_latency -from [get_ports hresetn] $async_hclk_bound
  set_false_path -hold -from [get_ports hresetn]
  unset async_hclk
}
