# Mimetite-IMD top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic, twice its estimate of 13,000 cells
cells = 26000

# 1.0% of the 3% rail budget is spent in the top grid
[limits]
ir_drop_pct = 1.0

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

# carrier bus from the adjacent carrier generator
[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 3.4]

# reference streams from the capture interface across the die
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 4.1]

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# port outputs to the DAC interface
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

# scan chains at 25 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# on-chip neighbours drive and load every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput, one sample per port every two cycles
[[goal]]
figure = "bench_port_cycles_per_sample"
max = 2.0

[[goal]]
figure = "port_rate_msps"
value = "1000.0 / (period_ns * bench_port_cycles_per_sample)"
min = 66.5

# carrier input to port output, less twice the programmed delay
[[goal]]
figure = "bench_carrier_latency_cycles"
max = 26

# outline that 56% partition utilization and channels of at most 80 um give: a 3038.4 by
# 2032.38 um die, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6180000
