# floorplan, from north to south and west to east
set north_band 18.0
set channel 8.0
set always_on_band 14.0
set region_height 55.0
set west_strip 20.0
set east_strip 20.0
set core_margin_x 0.0
set core_margin_y 1.08
set macro_halo 2.484
set tap_cell TAPCELL_ASAP7_75t_L

# pins
set side_pin_layer M4
set north_pin_layer M5

# metal
set top_layer M7
set supply_pin_layer M9

# bumps, fed at each pad's footprint on the M8 and M9 straps
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.60
