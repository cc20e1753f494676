include = "signoff/tarsier_tsi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tarsier_tsi/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func25"
sdc = ["constraints/func25.sdc"]

[[mode]]
name = "func10"
sdc = ["constraints/func10.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports are timed only in shift, against the scan clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# hresetn is the AHB-Lite reset (HRESETn) and takes the AHB budget of 2.0 ns, which the AHB entry of
# the limits does not list
[[timing.port]]
name = ["hresetn"]
modes = ["func25", "func10"]
input_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, so the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from the core tree to the hclk tree"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers SEQ and NONSEQ transfers alike, so only htrans[1] (a transfer or not) is read"

# clock-domain crossings, first match first

[[crossing]]
scheme = "static"
from = ["rate_strap"]
reason = "rate_strap is a deployment strap that is fixed while the block is powered, and it is read only as the reset value of the rate select and as the switch request while core_rst_n is asserted."

[[crossing]]
scheme = "other"
from = ["u_clock_switch.u_sync25.first_stage", "u_clock_switch.u_sync10.first_stage", "u_registers.u_rate_select.q"]
to = ["u_clock_switch.u_sync25.first_stage", "u_clock_switch.u_sync10.first_stage"]
reason = "Each branch of the clock switch combines the rate select with the first synchronizer stage of the other branch ahead of its own two-flop synchronizer, which the synchroniser scheme does not allow. A branch's clock gate opens only while both of its stages are high, so this break-before-make handshake lets an enable change only on its own clock, while the other branch's first stage is low."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n asserts asynchronously and reaches only the clear and preset pins of the reset synchronizer stages in ref25, ref10 and the core clock, which release it on their own clock."

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is released synchronously to hclk by the AHB system, as AMBA requires, and serves only as the synchronous reset of the AHB slave and of the bridge's hclk half."

[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
to = ["u_time_counter.u_pps_sync.first_stage"]
reason = "The asynchronous 1PPS pin enters the core clock through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["time_load_in"]
to = ["u_time_counter.u_load_sync.first_stage"]
reason = "The asynchronous time load strobe enters the core clock through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request"]
to = ["u_register_bridge.u_request_sync.first_stage"]
reason = "The bridge request is a level that the hclk half holds until the acknowledge returns, and the core clock samples it through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge"]
to = ["u_register_bridge.u_acknowledge_sync.first_stage"]
reason = "The acknowledge is a level that the core half holds until the request falls, and hclk samples it through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_reset_sync.gen_stage[1].gen_preset.u_stage"]
to = ["u_ahb_slave.u_core_in_reset.first_stage"]
reason = "The synchronized core reset reaches hclk through a two-flop synchronizer, so that the slave can answer ERROR while the core is in reset."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
to = ["u_register_bridge.address", "u_register_bridge.write", "u_register_bridge.write_data"]
reason = "The hclk half holds the address, write flag and write data from the request until the acknowledge, and the core loads them only on the rising edge of its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_response.q"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state"]
reason = "The response register holds the read data and error flag from the cycle before the acknowledge rises until the next access, and the slave takes them only while its synchronized acknowledge is high."
