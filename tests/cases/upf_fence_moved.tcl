read_db $::env(IN)

set block [ord::get_db_block]

# the region's fence lowered by 10 um, with its cells and grid left in place
set region [$block findRegion PD_CAL]
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
set type [$region getRegionType]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block PD_CAL]
$region setRegionType $type
odb::dbBox_create $region $low_x $low_y $high_x [expr {$high_y - 10000}]
puts {EXPECT fence: .* is on VDD_CAL outside region PD_CAL}
puts {EXPECT grid: VDD_CAL shape on M[0-9] .* lies outside region PD_CAL}

write_db $::env(OUT)
