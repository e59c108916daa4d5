# The abstract views are written without the outside driver, because
# write_timing_model would otherwise add its delay to every arc of the tile.
if {![info exists ::tic_abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the top's strips take all but 500 ps of each period on either side of the tile
set port_delay [expr {$clk_period - 500}]
