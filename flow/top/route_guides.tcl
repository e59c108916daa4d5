source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
read_sdc $top_sdc
source $platform/setRC.tcl

# as in global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

pin_access
global_route -use_cugr -congestion_report_file $reports/9_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage "after repair"

write_db $::env(OUT)
