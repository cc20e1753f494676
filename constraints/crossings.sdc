set core_period [get_property [get_clocks $core_clock] period]

# the register bridge passes a request and its acknowledge through two-flop synchronizers and holds
# the data from one to the other, so the data need only arrive within one core period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks $core_clock] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks hclk] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks hclk]

# the clock switch passes each branch's first stage to the other branch's request and two-flop
# synchronizer, so one period of the faster reference bounds these
set_max_delay -ignore_clock_latency -from [get_clocks ref25] -to [get_clocks ref10] 853.333
set_max_delay -ignore_clock_latency -from [get_clocks ref10] -to [get_clocks ref25] 853.333
set_false_path -hold -from [get_clocks ref25] -to [get_clocks ref10]
set_false_path -hold -from [get_clocks ref10] -to [get_clocks ref25]

# A switch leaves the time off by up to half a new period plus the delay from the old branch's last
# edge to the new request, so each first stage reaches the other branch's first stage within 300 ps,
# which keeps a switch each way within 0.8 + 0.43 + 0.6 ns of the 2 ns allowed
set_max_delay -ignore_clock_latency -from [get_cells u_clock_switch.u_sync25.first_stage*] -to [get_cells u_clock_switch.u_sync10.first_stage*] 300.0
set_max_delay -ignore_clock_latency -from [get_cells u_clock_switch.u_sync10.first_stage*] -to [get_cells u_clock_switch.u_sync25.first_stage*] 300.0
