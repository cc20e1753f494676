create_clock -name ref25 -period 853.333 [get_ports ref25_clk]
create_clock -name ref10 -period 1600.0 [get_ports ref10_clk]
create_clock -name hclk -period 4000.0 [get_ports hclk]

set_clock_uncertainty -setup 25.6 [get_clocks ref25]
set_clock_uncertainty -setup 48.0 [get_clocks ref10]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 10.0 [get_clocks {ref25 ref10 hclk}]
