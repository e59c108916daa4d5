source $::env(TIC_ROOT)/flow/backend/corners.tcl
source $::env(TIC_ROOT)/flow/backend/reports.tcl

read_db $::env(IN)
read_corner_liberty {SS FF}
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The tile routes on M1 to M6, with M1 left to the cells' pins, and its clock
# on M4 to M6, which the tree's wire estimate assumed.
set_routing_layers -signal M2-M6 -clock M4-M6

# M2 carries the rails and most pin access, and M5 and M6 lose a fifth of their
# tracks to the supply straps, so the lower layers keep the larger reserve.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "after global route"

# repair with routed wires
# Routed clock wires move the mean arrival, so the budgets are read again.
# Incremental routing during hold repair stopped with GRT-0228 (an edge usage
# of 65535), so the repaired placement is routed again from the start, which
# takes seconds here.
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -congestion_report_file $reports/9_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_stage "after repair"
report_design_area

write_db $::env(OUT)
