# Garfish-FHR port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["mac*_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.077]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["mac*_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.077]

# Outline, from RTL freeze: 93.312 x 138.240 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 12900
