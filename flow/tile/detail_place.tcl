source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/tile/settings.tcl

read_db $::env(IN)
read_cell_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring

# Setup is repaired after the wirelength swaps, which moved cells of the reset's
# paths far enough to cost them 40 ps. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# supplies of the buffers added above
global_connect

write_db $::env(OUT)
