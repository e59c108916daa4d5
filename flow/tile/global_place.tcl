source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/tile/settings.tcl

read_db $::env(IN)
read_cell_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ABC buffered for an unplaced netlist; the placer's own repair buffers by distance
remove_buffers

# A buffer at each port keeps the top's load on a pin to one cell; the reset
# pin otherwise drove 24 loads at 290 ps of slew.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

# supplies of the buffers added above
global_connect

write_db $::env(OUT)
