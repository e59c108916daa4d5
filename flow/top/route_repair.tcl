source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
source $platform/setRC.tcl
source $::env(TIC_ROOT)/flow/top/layer_rc.tcl
set_dont_use $top_dont_use

# repair with routed wires
# Repair fails to build its trees from CUGR's routes (RSZ-0074, a route that
# misses one pin of a net, and GRT-0265, a segment that is not straight, then
# EST-0104), so it reads the routes' parasitics from the SPEF that the last
# stage wrote, and new nets go without wires.
# The estimate takes its capacitance per layer from the extraction of a routed
# top (layer_rc.tcl), and the margins from what was left between the two: over
# the worst 1,000 endpoints the estimate was optimistic by up to 37 ps of setup
# (95th percentile, the AXI ports' paths left out) and 8.9 ps of hold at FF.
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(IN)]_$corner.spef
}
set ::clock_tree_built 1
read_sdc $top_sdc
report_stage "after global route"

# The nets that repair touches are routed again by the incremental global
# router, and every other net keeps the guides of the routes that the SPEF was
# extracted from. A fresh CUGR pass after repair took the distributor's and
# the master copy's long nets on other routes and read -64 ps of setup
# where repair had left +8 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Setup repair keeps its hands off buffers: removing them took the port
# buffers off 25 AXI inputs and hold buffers off the paths behind them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffer_removal -setup_margin 40 -repair_tns 100
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 9 -max_buffer_percent 5
set_dont_use $hold_cells
report_stage "after repair, on the routes before it"

adopt_region_buffers
detailed_placement
check_placement -verbose
global_connect
connect_region_supply
report_design_area
global_route -end_incremental -verbose

write_db $::env(OUT)
