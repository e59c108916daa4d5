read_db $::env(IN)

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# M1 only for the cells' pins, and nothing above the tile's top layer
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/9_2_route_drc.rpt -droute_end_iter 64 -verbose 1

if {![design_is_routed]} {
  error "the tile has unrouted nets"
}
report_design_area

write_db $::env(OUT)
