include = ["signoff/tic_top.limits.toml", "signoff/tic_top.sources.toml"]
design = "designs/tic_top.json"
patience = 3

[files]
synth = "build/tic_top/1_synth.v"
odb = "build/tic_top/final.odb"
gds = "build/tic_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_top/func.sdc"]

[[mode]]
name = "caloff"
sdc = ["constraints/tic_top/caloff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_top/shift.sdc"]

# the project's own budgets for the ports that the specification leaves open;
# the reset comes from the converter's back end with the data
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.45]

# a fifth of the period outside the block for the scan chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "caloff"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "caloff"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# shift keeps the functional budgets of the data and register ports
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["jtx_*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

# the routed tile's views, each written in a session of its own corner
[[macro]]
name = "tic_tile"
lef = "build/tic_tile/views/tic_tile.lef"
gds = "build/tic_tile/final.gds"
lib = { slow = "build/tic_tile/views/tic_tile_SS.lib", typical = "build/tic_tile/views/tic_tile_TT.lib", fast = "build/tic_tile/views/tic_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["cal_pgood"]
reason = "power-good of the VDD_CAL regulator, an outside pin with no clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops on the placed database, where the chains are stitched"
