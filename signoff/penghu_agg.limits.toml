kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells; the first synthesis at 32 lanes gave 61,546
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated power of each sram macro
[power]
macro_mw.fakeram_256x128 = 3.0

# clk
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, ingest stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# east edge, result stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# south edge, reset and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload, 32-element features
[[goal]]
figure = "bench_macs_per_cycle"
min = 28.0

# frozen outline, die 245.16 x 177.12 um from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43423
