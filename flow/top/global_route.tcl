source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
read_sdc $top_sdc
source $platform/setRC.tcl
set_dont_use $top_dont_use

# The top routes on M1 to M7, with M1 left to the cells' pins, and only M7
# crosses the tiles. The clock stays on M4 to M7, as its estimate assumed.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 carries the rails and most pin access, and M5 to M7 lose part of their
# tracks to the supply straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "after global route"

# repair with routed wires
# As in the tile, the repaired placement is routed again from the start
# rather than incrementally (GRT-0228 there during hold repair).
read_sdc $top_sdc
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
# Hold is not repaired here. Routed clock wires detour round the tile column
# (see the clock tree's run record) and leave about 2,000 hold misses, and
# hold repair on routed parasitics had not finished its first pass after 20
# minutes. The misses stand in sign-off until the tree is rebuilt.
adopt_region_buffers
detailed_placement
global_route -congestion_report_file $reports/9_congestion_repaired.rpt
global_connect
connect_region_supply

estimate_parasitics -global_routing
report_stage "after repair"
report_design_area

write_db $::env(OUT)
