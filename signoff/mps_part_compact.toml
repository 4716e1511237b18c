include = "signoff/mps_part.limits.toml"
design = "designs/mps_part_compact.json"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Port budgets, one set for all four placements (plan, section Partition
# ports). An output's minimum of -10 ps holds it until 18 ps after the
# sender's mean clock, which the next copy's input minimum of -35 ps covers.
# Outputs are timed into 45 fF, which covers the wire of every hop and of
# the top's readers.
[[timing.port]]
name = "*"
input_ns = [-0.035, 0.300]
output_ns = [-0.010, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 45

[[timing.port]]
name = "dl_in_*"
input_ns = [-0.035, 0.400]

[[timing.port]]
name = "rst_n"
input_ns = [-0.035, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.035, 4.500]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.035, 0.400]

[[timing.port]]
name = "dl_out_*"
output_ns = [-0.010, 0.700]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.010, 5.700]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.010, 0.700]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.035, 4.500]

# Modes on the one clock pin
[[mode]]
name = "func"
sdc = ["constraints/mps_part.sdc"]
vars = { PART_OUTPUT_MIN = "-10", PART_OUTPUT_LOAD = "45" }

[[mode]]
name = "shift"
sdc = ["constraints/mps_part.sdc"]
vars = { SCAN_EN_TIMED = "1", PART_OUTPUT_MIN = "-10", PART_OUTPUT_LOAD = "45" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

# Top-level macros that the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Fixed outline of release 2.0 (147.960 x 124.200 um), which holds the core
# at the starting utilization of 54%. Its exact area is 18,376.632 um2, so
# the bound is rounded up at the second decimal.
[[goal]]
figure = "die_area_um2"
max = 18376.64

[vars]
results = "build/flow/mps_part_compact/results/asap7/mps_part/eco"
base = "build/flow/mps_part_compact/results/asap7/mps_part/base"
