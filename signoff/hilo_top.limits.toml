# Hilo-RMAP top level: the specification's limits.

kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic.
cells = 30000

[limits]
# 3% per rail at 1.25 times each peak workload's power is 2.4% at the workload's own power,
# shared as 0.4% inside a slice and 2.0% at the top.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 900 MHz. Uncertainty: 10 ps hold, 3% of the period setup.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

# APB clock, 100 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Test clock, 800 MHz, divided into the four scan phases.
[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

# Scan phases, 200 MHz each.
[[timing.clock]]
name = ["scan_ph*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Any other clock, such as a virtual clock for port budgets.
[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.010, 0.0333]

# Commands and fills enter on the west edge from the nearby TLB, and invalidations leave on the east edge.
# Every input of these streams, the invalidation ready included, has 450 ps, and every output,
# the command and fill readies included, 550 ps.
[[timing.port]]
name = ["cmd_*", "fill_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# In shift and capture every port is timed against its scan phase.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Latency of the first invalidation for an uncontended TLBI by IPA whose first probed node matches.
[[goal]]
figure = "bench_max_first_inv_cycles"
max = 12

# Each slice walks one node per cycle while all slices walk long chains under a full fill stream.
[[goal]]
figure = "bench_walk_nodes_per_100_cycles"
min = 98

# Each slice accepts one fill every two cycles.
[[goal]]
figure = "bench_min_slice_fills_per_1000_cycles"
min = 495

# Outline at RTL freeze: eight slices in one column with their channels, the two spines and the south band (159,899 um2).
[[goal]]
figure = "die_area_um2"
max = 160000
