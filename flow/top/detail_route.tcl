# Detailed routing in a session of its own, for the first route (9_2_route)
# and for the ECO's nets (9_4_eco_route), so that both take their settings
# from here. On a routed database the router keeps the wires that are there
# and routes the nets that have guides and no wires.
read_db $::env(IN)

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(OUT)]]

# Ten passes at most. The markers that remain stand in sign-off.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 10 -verbose 1

if {![design_is_routed]} {
  error "the top has unrouted nets"
}
report_design_area

write_db $::env(OUT)
