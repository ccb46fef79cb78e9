# Hilo-RMAP slice: the specification's limits for the hardened partition.
# Port budgets of the partition follow the implementation and stay in the project's own configuration.

kind = "block"
kit = "asap7"

# Twice the planned 21,000 cells of one slice.
cells = 42000

[limits]
# 3% per rail at 1.25 times each peak workload's power is 2.4% at the workload's own power,
# shared as 0.4% inside a slice and 2.0% at the top.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 900 MHz. Uncertainty: 10 ps hold, 3% of the period setup.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

# In shift and capture a slice runs on its 200 MHz scan phase.
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Any other clock, such as a virtual clock for port budgets.
[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.010, 0.0333]

# Outline at RTL freeze: the 2:1 slice that 53% starting utilisation gives (13,212.6 um2).
[[goal]]
figure = "die_area_um2"
max = 13300
