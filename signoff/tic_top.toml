include = ["signoff/tic_top.limits.toml", "signoff/tic_top.sources.toml"]
design = "designs/tic_top.json"
patience = 3

[files]
synth = "build/tic_top/1_synth.v"
odb = "build/tic_top/final.odb"
gds = "build/tic_top/final.gds"

# Release 1.6 recovers power at its causes: a tenth under release 1.5's
# 145.10 mW on the bench's sustained workload, with every other target held
[[goal]]
figure = "power_mw"
max = 130.6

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

# a fifth of the period outside the block for the scan chains, of clk's
# period for every chain but 18 and of axi_clk's for chain 18
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "caloff"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "caloff"]
output_pct = [0.0, 20.0]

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

# the slave returns OKAY or SLVERR only, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "only OKAY (00) and SLVERR (10) are returned, as the interface specifies"

# registers are 32-bit words at aligned addresses, and STEP has two reserved bits in each upper byte
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte-offset address bits of word-aligned 32-bit registers, and the reserved bits 23:22 and 31:30 of STEP"
