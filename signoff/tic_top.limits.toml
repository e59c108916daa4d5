# tic_top: the specification's limits for the corrector's top level

kind = "block"
kit = "asap7"

# the top's own 17,000 cells, tiles and SRAMs aside; the ceiling is twice that
cells = 34000

# axi_clk is divided from clk outside the block, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[[timing.clock]]
name = ["clk"]
modes = ["func", "caloff"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk", "s_axi_aclk"]
modes = ["func", "caloff"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "axi_clk", "s_axi_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# converter data
[[timing.port]]
name = ["adc_*"]
modes = ["func", "caloff"]
input_ns = [0.0, 0.45]

# corrected data to the transport
[[timing.port]]
name = ["jtx_*"]
modes = ["func", "caloff"]
output_ns = [0.0, 0.40]

# register interface, against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "caloff"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# drop at the workload itself; with the tile's 0.3 the sum is 3% at 1.25 times the workload
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

# one word per cycle, from the bench's sustained workload
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# outline at RTL freeze: the tile column at 58% with channels of at most 10 um, the bands and the VDD_CAL region, about 3:1
[[goal]]
figure = "die_area_um2"
max = 98000
