# floorplan
# The first routed tile grew by 1.03 from its scan-swapped synthesis area, so
# 1.02 lands the final database just above the target.
set utilization 0.58
set growth 1.02
set core_margin_x 1.08
set core_margin_y 0.54

# The top stacks eight tiles with 8 um channels and adds 143 um of bands and
# 45 um of strips, and must stay near 3:1, so the tile's width follows its height.
set top_tiles 8
set top_bands_height 143.0
set top_strips_width 45.0
set top_aspect 3.0

# metal
set top_layer M6
set pin_layer M4
set supply_pin_layer M6

# placement
# Near the placed utilization, so that the bands fill the core; at the stock
# 0.62 the cells packed west and left the east quarter empty.
set place_density 0.54
