source $::env(TIC_ROOT)/flow/top/corners.tcl
source $::env(TIC_ROOT)/flow/top/scan_reorder.tcl

read_db $::env(IN)
read_top_corners {SS FF}
source $platform/setRC.tcl
set_dont_use $top_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $top_sdc

# The chains follow the tree's branches (see scan_reorder.tcl), each with its
# flops, its first and its last flop as stitched. On 8_2_balance this left 130
# SI pins short of the hold margin, against 814 as stitched.
reorder_scan_chains {16 1 17 0 18 1 19 0}
estimate_parasitics -placement
repair_design
adopt_region_buffers
detailed_placement

# boundary buffers and their repeaters, ahead of the repairs and the route
# (boundary_buffers.tcl gives the reason)
source $::env(TIC_ROOT)/flow/top/boundary_buffers.tcl
buffer_far_ports 20 BUFx4_ASAP7_75t_R 60 BUFx6f_ASAP7_75t_R
adopt_region_buffers
detailed_placement

estimate_parasitics -placement
report_stage "after the tree"


# repair
# The hold margin at FF covers part of the step from estimated to routed
# wires, and global routing repairs what is left. A margin of 15 ps took
# 4,110 hold buffers for 4,139 endpoints, most of them within 15 ps, which
# the instance count can't carry.
set hold_margin 8
# Buffer removal is left out, since it takes the port buffers off.
repair_timing -setup -skip_buffer_removal -repair_tns 100
# The hold buffers (HB1 to HB4) are freed for hold repair only: they give two
# to three times a small buffer's delay, and the instance count is bound.
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $hold_cells
adopt_region_buffers
detailed_placement

# The hold buffers move the mean arrival, and with it the port budgets.
read_sdc $top_sdc
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns 100
adopt_region_buffers
detailed_placement
check_placement -verbose
global_connect
connect_region_supply

estimate_parasitics -placement
report_stage "after repair"

write_db $::env(OUT)
