include = "signoff/mps_top.limits.toml"
name = "mps_top_compact"
design = "designs/mps_top_eco1.json"

[files]
synth = "build/ci/top_compact/results/asap7/mps_top/base/1_2_yosys.v"

# Modes on the one clock pin
[[mode]]
name = "func"
sdc = ["constraints/mps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_top.sdc"]
vars = { SCAN_EN_TIMED = "1" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

# Scan chains and the clock-gate test enable are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The partition has no layout yet in CI: its RTL ports stand in
[[macro]]
name = "mps_part"
