# das_top: the assembled block with its four fiber partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                       # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail, which the two levels share

[routing]
top_layer = "TopMetal1"             # top signals on Metal2 to Metal5, TopMetal1 outside the partitions
top_supply_layer = "TopMetal2"      # top power on TopMetal2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                     # 125 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                    # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Functional port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_out*"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 16.0]

# Neighbouring blocks drive and load every port alike
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_fiber_channels_per_cycle"
min = 2.0                           # lowest over the four fibers

# Outline at RTL freeze: 5,212.32 x 1,489.32 um (3.5:1), from the partition
# outline at 63% utilization, the columns, the channels and the margins
[[goal]]
figure = "die_area_um2"
max = 7763000
