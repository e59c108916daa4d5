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

# global route
# FastRoute leaves every vertical wire off the tile column (no guide of its
# crossed a tile on M7 in the first routed top), so nets between the north
# band and the channels, the axi_clk inputs among them, ran round it. CUGR
# crosses the tiles on M7 and gave -99 ps of setup where FastRoute gave
# -428 ps on the same database, so its routes are the ones kept.
global_route -use_cugr -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "after global route"

# repair with routed wires
# Repair can fail to build its trees from CUGR's routes (RSZ-0074, a route
# that misses one pin of a net, and GRT-0265, a segment that is not straight),
# and a second CUGR run in one session overflows and leaves nets without
# guides (GRT-0076). So each repair runs until it stops, the repaired
# placement is written, and the next stage routes it again in a fresh session.
read_sdc $top_sdc
estimate_parasitics -global_routing
foreach step {
  {repair_design}
  {repair_timing -setup -repair_tns 100}
  {repair_timing -hold -hold_margin 5 -max_buffer_percent 5}
} {
  set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  if {[string match *-hold* $step]} {
    unset_dont_use $hold_cells
  }
  if {[catch $step message]} {
    puts "[lindex $step 0] on CUGR's routes stopped: $message"
  }
  set_dont_use $hold_cells
}
report_stage "after repair, on the routes before it"
adopt_region_buffers
detailed_placement
global_connect
connect_region_supply
report_design_area

write_db $::env(OUT)
