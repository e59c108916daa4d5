# the specification's targets that the sign-off command leaves to the project

# SLVT instances at each level, as a share of its own standard cells
set slvt_share 0.28

# tile utilization, read as a floor on the final database
set tile_utilization 0.58

# plain channel between stacked tiles, in um
set channel_limit 10.0

# "about 3:1", die height over width, taken as within 5%
set aspect_min 2.85
set aspect_max 3.15

# "about 233,000 placed instances", taken as within 10%
set instance_target 233000
set instance_tolerance 0.10

# Static drop is linear in current on a fixed grid, so scaling the drop at the
# workload by 1.25 gives the drop at 1.25 times the workload exactly.
set workload_scale 1.25
# drop of both levels added, as a share of the supply, in %
set ir_drop_limit 3.0
