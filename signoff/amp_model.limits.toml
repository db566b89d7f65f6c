# Amplifier-model partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size, twice the partition estimate of 18,000 cells
cells = 36000

# 2.0% of the 3% rail budget is spent inside the partition
[limits]
ir_drop_pct = 2.0

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sample clock, 133 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

# ring clock, 25 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# outline at 56% utilization: a 981.6 by 926.1 um die, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 910000
