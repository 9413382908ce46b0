# Delgany-NIU partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 128000                     # twice the partition's estimate of 64,000

[limits]
ir_drop_pct = 0.6                  # partition's share of 3% at 1.25x full load (2.4% at full load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 62% utilization of the frozen netlist (82.890 x 193.320 um)
[[goal]]
figure = "die_area_um2"
max = 16030
