include = "signoff/tic_tile.limits.toml"
design = "designs/tic_tile.json"

[files]
synth = "build/tic_tile/1_synth.v"
odb = "build/tic_tile/final.odb"
gds = "build/tic_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_tile/func.sdc"]

[[mode]]
name = "caloff"
sdc = ["constraints/tic_tile/caloff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_tile/shift.sdc"]

# the tile's own port budgets: all but 500 ps of the period lies in the top's strips
[[timing.port]]
name = ["*"]
modes = ["func", "caloff"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# instantiated by the top around the tile in the shared bench
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops on the placed database, where the chains are stitched"
