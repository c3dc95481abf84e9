# Umeara-NX sign-off limits, the compact-outline derivative
kind = "block"
kit = "asap7"

# Ceiling of twice the planned 46,000 placed cells
cells = 92000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# Config macro power at full rate
[power]
macro_mw.fakeram7_256x256 = 3.5

# Full-rate clock
[[timing.clock]]
name = "ck_fast"
modes = ["full", "reduced"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Reduced-rate clock
[[timing.clock]]
name = "ck_slow"
modes = ["full", "reduced"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["full"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["reduced"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Other clocks in shift
[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

# Net bits, 45% of the period
[[timing.port]]
name = "net_*"
modes = ["full"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "net_*"
modes = ["reduced"]
input_ns = [0.0, 0.600]

# Landing bus, 55% of the period
[[timing.port]]
name = "land_*"
modes = ["full"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "land_*"
modes = ["reduced"]
output_ns = [0.0, 0.733]

# APB
[[timing.port]]
name = "apb_*"
modes = ["full", "reduced"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput of the sustained workload
[[goal]]
figure = "bench_in_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_landed_bits_per_cycle"
min = 512

# Outline at 60% starting utilization, from the window-8 netlist's standard cells
# (5,769.3 um2) and the 18 macros (50,274 um2): an L core of 93,406 um2, taken down
# to 462 row pairs, a 2:1 box of 498.96 x 249.48 um inside a 1.08 um ring, whose
# bounding box is 501.12 x 251.64 um (126,102 um2)
[[goal]]
figure = "die_area_um2"
max = 126200
