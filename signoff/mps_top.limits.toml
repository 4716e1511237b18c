# mps_top: the searcher with its four partitions

kind = "block"
kit = "asap7"
cells = 30000

# Functional clock at 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Configuration packets
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Antenna samples
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Path reports
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Reset, scan and clock in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 5.0

# Sustained correlation rate of the workload run, 4 x LANES at 32 lanes
[[goal]]
figure = "bench_hypotheses_per_cycle"
min = 128

# Die of four partition outlines, the band and the channel, held from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 118800
