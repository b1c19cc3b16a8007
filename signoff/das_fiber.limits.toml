# das_fiber: one fiber's partition, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                       # twice the estimate of 30,000 at LANES = 2

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail, which the two levels share

[routing]
top_layer = "Metal5"                # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # partition grid on Metal5 and TopMetal1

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

[[goal]]
figure = "bench_fiber_channels_per_cycle"
min = 2.0                           # two channels updated every cycle at the finest spacing

# Partition outline at RTL freeze: 5,016.96 x 332.64 um, standard cells at
# 63% of the core beside the four banks
[[goal]]
figure = "die_area_um2"
max = 1669000
