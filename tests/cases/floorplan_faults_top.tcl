read_db $::env(IN)

# the region's scan input on the west edge beside the region, and an AXI
# output on the east edge
place_pin -pin_name {scan_in[19]} -layer M4 -location {0.0 40.0} -force_to_die_boundary
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name s_axi_rvalid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 300.0] -force_to_die_boundary

write_db $::env(OUT)
