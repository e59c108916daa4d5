include = ["signoff/tic_top.limits.toml", "signoff/tic_top.sources.toml"]
design = "designs/tic_top_eco.json"
patience = 3

# release 1.4: the functional ECO on the released top's final database
[files]
synth = "build/tic_top_eco/1_synth.v"
odb = "build/tic_top_eco/final.odb"
gds = "build/tic_top_eco/final.gds"

# The start is the released top. The new flop is a new sink of its clock net,
# and the logic that fed only the old data inputs of the two changed registers
# is removed. Fill taken out and put back around the new cells is not counted
# as a change.
[frozen]
start = "build/tic_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_register_file.pgood_lost$_SDFFE_PN0P_", "_13377_", "_13378_", "_13379_", "_13704_", "_13705_", "_13706_", "_13707_", "_13708_"]
reason = "functional ECO of release 1.4: a new sink on the register file's clock net (u_register_file.pgood_lost), and 8 cells that fed only the old data inputs of acknowledge_data[5] and s_axi_rdata[12] removed"

# Bounds set before the sign-off run from the patch stage on the released
# database (flow/eco/patch_cone.py and flow/eco/patch.tcl): the synthesized
# cones give 17 gates and 1 flop, their new branches 15 repeaters, no cell of
# the released top moves, 75 nets change pins and are routed again, and the 8
# output nets of the removed cells go (83 nets). One released net whose pins
# do not change is routed again as well (eco/reroute.txt: its wire end blocked
# a changed net's pin access). The repair pass may then move held nets beside
# the new wires where drt::check_drc finds a corner too close
# (flow/eco/route.py); on the released build of 92b1050 it moved one of 13,
# and on the base of release 1.5 none. The bound allows 6 such nets: 90.
# History: cells_added was 30 with 12 repeaters until the base of release 1.5,
# where a branch of 58 um across a tile broke the slew limit by 0.5 ps and new
# branches were given from 40 um instead of 60 (3 more repeaters, 3 more
# nets); nets_rerouted was 72 before the first sign-off run, 80 after it, and
# 81 and 90 with the two route changes of release 1.4.
[[goal]]
figure = "cells_added"
max = 33

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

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
