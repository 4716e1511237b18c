include = ["signoff/mps_top.limits.toml", "signoff/mps_top_bumps.toml"]
design = "designs/mps_top_eco1.json"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes on the one clock pin
[[mode]]
name = "func"
sdc = ["constraints/mps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_top.sdc"]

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

[[macro]]
name = "mps_part"
lef = "$abstract/mps_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$abstract/mps_part_slow.lib", typical = "$abstract/mps_part_typical.lib", fast = "$abstract/mps_part_fast.lib" }

[vars]
results = "build/flow/mps_top/results/asap7/mps_top/eco1"
synth = "build/flow/mps_top/results/asap7/mps_top/eco1_synth"
start = "build/flow/mps_top/results/asap7/mps_top/eco"
part = "build/flow/mps_part/results/asap7/mps_part/eco"
abstract = "build/flow/abstract"

# Release 1.0's final top is the start of ECO 1. The change is functional,
# so logic and netlist are not kept, and base_layers is not kept because
# cells are added. The grid's top layers carry no signal and are kept.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
reason = "ECO 1 adds an OR4 and an AND2 on the sites of two fill cells, which the command does not count as cells, so no exception is needed"

# Size of the change (design, section ECO 1: filler words)
[[goal]]
figure = "cells_added"
max = 2
# the OR4 and the AND2; fill cells are not counted

[[goal]]
figure = "cells_removed"
max = 0
# no logic cell is removed, and the two fill cells under the new cells are not counted

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7
# the four type-bit nets and the old D net of port_new change their pins, and two nets are new
