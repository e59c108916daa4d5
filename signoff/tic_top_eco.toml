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
except = ["u_register_file.pgood_lost$_SDFFE_PN0P_", "_18302_", "_18303_", "_18304_", "_18633_", "_18634_", "_18635_", "_18636_", "_18637_", "wire5852", "wire5853"]
reason = "functional ECO of release 1.4 on the base of release 1.6: a new sink on the register file's clock net (u_register_file.pgood_lost), and the 10 cells that fed only the old data inputs of acknowledge_data[5] and s_axi_rdata[12] removed"

# Bounds set before the sign-off run from the patch stage on the released
# database of release 1.6 (flow/eco/patch_cone.py and flow/eco/patch.tcl, on
# the build of 65fb3d1): the synthesized cones give 18 gates and 1 flop, their
# new branches 14 repeaters, and the hold repair on the released top's
# extracted wires 8 HB4 buffers (to 6.5 ps at FF, paths at ports left out), so
# 41 cells are added; no cell of the released top moves; 91 nets change pins
# and are routed again, and the 10 output nets of the removed cells go (101
# nets). The repair pass may then move held nets beside the new wires where
# drt::check_drc finds a corner too close (flow/eco/route.py); on the released
# build of 92b1050 it moved one of 13, on the bases of releases 1.5 none. The
# bound allows 6 such nets: 107.
# History: on the base of release 1.5 the bounds were 33 cells (17 gates, 1
# flop, 15 repeaters) and 90 nets (75 changed, 8 removed, 1 released net of
# eco/reroute.txt, 6 allowed); cells_added was 30 with 12 repeaters until
# then, and nets_rerouted 72 before the first sign-off run, 80 after it, and
# 81 and 90 with the two route changes of release 1.4. Release 1.6's base
# names none of those cells, the hold repair is new, and eco/reroute.txt is
# empty on it.
[[goal]]
figure = "cells_added"
max = 41

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 107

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
