set core_clock ref25

source constraints/clocks.sdc

# functional mode, with the test muxes on the reference and hclk and every clock gate enabled by its own logic
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the 10G branch of the clock switch is off, so ref10 reaches only its own synchronizers
set_case_analysis 0 [get_pins u_clock_switch.u_gate10.u_cell/ENA]
set_case_analysis 0 [get_pins u_clock_switch.u_gate10.u_cell/SE]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

source constraints/ingress.sdc
source constraints/aggregation.sdc
source constraints/ahb.sdc

set async_clock $core_clock
set async_bound [get_property [get_clocks $core_clock] period]
source constraints/async.sdc
source constraints/crossings.sdc

# the rate select enters the 25G branch through that branch's two-flop synchronizer, clocked on
# the reference ahead of the switch and so about 450 ps ahead of the core register that launches it.
# The synchronizer takes the select as asynchronous, so only the delay is bounded, by one period.
# Hold is checked as usual, and holds by about 300 ps at FF, since the launch comes that late.
set_max_delay -ignore_clock_latency -from [get_cells u_registers.u_rate_select.q*] -to [get_cells u_clock_switch.u_sync25.first_stage*] 853.333

# the rate status (both 10G stages high) falls on the last 10G edge, and the 25G request passes a
# two-flop synchronizer after it, so two ref25 periods pass before the first 25G core edge that reads it
set_max_delay -ignore_clock_latency -from [get_cells {u_clock_switch.u_sync10.first_stage* u_clock_switch.u_sync10.q*}] -to [get_clocks ref25] 1706.667

# within the switch the 10G first stage also feeds the 25G request, whose tighter bound is in the crossings

# with scan_en low every scan flop takes D, so scan_in is never captured and scan_out carries nothing.
# The delays give the timer the launch and capture that the cut removes.
set_input_delay -clock $core_clock 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock $core_clock 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# A chain that starts on the hclk tree makes scan_in a crossing into hclk, and a crossing keeps a
# bound rather than a cut: one core period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] [get_property [get_clocks $core_clock] period]
set_false_path -hold -from [get_ports {scan_in[*]}]
