# Garfish-FHR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000                  # twice the planned 45,000 of the top's own logic, corrected from the first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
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

# Ingress, against each port's MAC clock
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Baseband lanes
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Status port
[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports, and every port while shifting: tester budget of a fifth of the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the sustained-workload run
[[goal]]
figure = "bench_port_rate_min"         # beats per core cycle accepted on the slowest port, line-rate phase
min = 0.43

[[goal]]
figure = "bench_lost_beats"            # beats offered and not delivered, line-rate phase
max = 0

[[goal]]
figure = "bench_mac_stall_cycles"      # MAC cycles with tvalid high and tready low, line-rate phase
max = 0

[[goal]]
figure = "bench_hotspot_lane_rate"     # beats per core cycle on the one lane that all ports aim at
min = 1.0

[[goal]]
figure = "bench_xbar_latency_max"      # core cycles from crossbar request to queue write, uncontended
max = 8

# Outline, from RTL freeze: 415.248 x 401.760 um, and 1% for the edge margins
[[goal]]
figure = "die_area_um2"
max = 168500
