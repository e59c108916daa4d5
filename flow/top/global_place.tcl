source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl

read_db $::env(IN)
read_cell_liberty SS
read_macro_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# scan_en is held in every mode, and repair leaves a held net unbuffered, so
# the flow treats it as a signal
unset_case_analysis [get_ports scan_en]

region_members

# ABC buffered for an unplaced netlist; the placer's own repair buffers by distance
remove_buffers

# The placer adds every soft blockage to each region as a hard one (GPL-0301 at
# 315% in the fence), so the floorplan has none.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT)
