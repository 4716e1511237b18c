include = ["signoff/mps_top.limits.toml", "signoff/mps_top_compact_bumps.toml"]
design = "designs/mps_top_eco1.json"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# Bits that no packet or report defines
[[allow]]
what = "unread_input"
names = ["cfg_data[56]", "cfg_data[57]"]
reason = "no configuration word defines bits 57:56 (interface description, section Configuration words), so the decoder ignores them"

# The levels check reads the run of the partition's own configuration,
# mps_part_compact, and not whichever run last judged the same GDS
[[macro]]
name = "mps_part"
lef = "$abstract/mps_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$abstract/mps_part_slow.lib", typical = "$abstract/mps_part_typical.lib", fast = "$abstract/mps_part_fast.lib" }
report = "$partrun/report.json"

# Die of release 2.0 (309.96 x 348.84 um), four compact partitions around
# the 96.12 um band and the 9.72 um channel. Its exact area is
# 108,126.4464 um2, so the bound is rounded up at the second decimal.
[[goal]]
figure = "die_area_um2"
max = 108126.45

[vars]
results = "build/flow/mps_top_compact/results/asap7/mps_top/eco"
base = "build/flow/mps_top_compact/results/asap7/mps_top/base"
part = "build/flow/mps_part_compact/results/asap7/mps_part/eco"
abstract = "build/flow/abstract_compact"
partrun = "build/signoff/mps_part_compact"
