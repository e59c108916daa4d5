# tic_tile: the specification's limits for one correction tile

kind = "block"
kit = "asap7"

# planned 27,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 54000

[[timing.clock]]
name = ["clk"]
modes = ["func", "caloff"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drop at the workload itself; with the top's 2.1 the sum is 3% at 1.25 times the workload
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: the core that 58% utilization gives the frozen tile's cells, with its margins
[[goal]]
figure = "die_area_um2"
max = 6700
