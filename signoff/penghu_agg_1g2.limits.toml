kind = "block"
kit = "asap7"

# 1.2 GHz grade of the tile: same function, lanes, memories, outline and pins
# as the 1.0 GHz tile

# ceiling at twice the planned 65,000 cells; the 1.0 GHz tile synthesized to
# 61,487 at 32 lanes, and the grade's pipeline registers and sizing are
# planned at about 6% more
cells = 130000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated power of each sram macro: 3 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 3.6

# clk
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets are the chip's time outside the tile, mostly wire across a
# floorplan that the grade does not change, so they keep the 1.0 GHz values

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

# the 1.0 GHz tile's outline, die 245.16 x 177.12 um
[[goal]]
figure = "die_area_um2"
max = 43423
