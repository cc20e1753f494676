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
