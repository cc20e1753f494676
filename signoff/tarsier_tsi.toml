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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, so the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from the core tree to the hclk tree"
