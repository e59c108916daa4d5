read_db $::env(IN)

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# Ten passes at most. The markers that remain stand in sign-off.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/9_2_route_drc.rpt -droute_end_iter 10 -verbose 1

if {![design_is_routed]} {
  error "the top has unrouted nets"
}
report_design_area

write_db $::env(OUT)
