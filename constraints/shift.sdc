source constraints/clocks.sdc

# scan shift, with scan_clk through both test muxes and every scan flop and clock gate on SE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

source constraints/test.sdc

set async_clock scan
set async_bound [get_property [get_clocks scan] period]
set async_hclk scan
set async_hclk_bound [get_property [get_clocks scan] period]
source constraints/async.sdc
