include = "signoff/tarsier_tsi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tarsier_tsi/base/1_synth.v"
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
