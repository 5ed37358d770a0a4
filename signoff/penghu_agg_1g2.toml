include = "signoff/penghu_agg_1g2.limits.toml"
design = "designs/penghu_agg_1g2.json"
patience = 3

[vars]
build = "build/penghu_agg_1g2"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the test mode runs at 10 ns in both grades, so the grade shares its constraints
[[mode]]
name = "func"
sdc = ["constraints/penghu_agg_1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis; the ports stand in the RTL with the outputs tied low"
