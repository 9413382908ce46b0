# Delgany-NIU top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 62000                      # twice the top's own estimate of 31,000

[limits]
ir_drop_pct = 1.8                  # top's share of 3% at 1.25x full load (2.4% at full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Scan shift: every clock at 100 MHz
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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Core links
[[timing.port]]
name = ["cl*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Router injection ports
[[timing.port]]
name = ["rt*_flit_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["rt*_credit_*", "ack_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# JTAG and scan ports outside shift
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput and latency
[[goal]]
figure = "bench_min_router_flits_per_cycle"   # the workload and its hot-tile variant
min = 2.0

[[goal]]
figure = "bench_idle_store_latency_cycles"
max = 8

# A credit registered at the router pins at edge c: the first grant that can use it, and the counter update, at c+1
[[goal]]
figure = "bench_credit_grant_cycles"
max = 1

# Outline at RTL freeze: four partitions at 62% utilization in a row, 12 um
# channels and the top band (373.572 x 241.650 um)
[[goal]]
figure = "die_area_um2"
max = 90300
