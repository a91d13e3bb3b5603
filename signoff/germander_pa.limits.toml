# Germander-PA top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

# 3% static drop per rail, shared as 2% top and 1% partition
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, functional mode, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# setup links, north edge
[[timing.port]]
name = "setup*"
modes = ["func"]
output_ns = [0.0, 0.600]

# shader return links, south edge
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.450]

# descriptors and connectivity, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# sustained mesh workload: one triangle per cycle
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 1000

# the same mesh as a triangle list: one triangle per cycle
[[goal]]
figure = "bench_list_triangles_per_kcycle"
min = 1000

# die outline from 53% partition utilization and the spine, 527.04 x 257.04 um
[[goal]]
figure = "die_area_um2"
max = 135500
