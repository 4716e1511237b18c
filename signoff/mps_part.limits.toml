# mps_part: one correlator partition, hardened and placed four times

kind = "block"
kit = "asap7"
cells = 52000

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

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 2.0

# Outline at the starting utilization of 54%, held from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 18650
