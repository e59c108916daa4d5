source $::env(TIC_ROOT)/flow/tile/settings.tcl

read_db $::env(IN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails on M1 and M2 feed upright M5 straps, and the M6 straps above them are
# the tile's supply pins, run to the outline so that the top can drop M7 vias
# onto them wherever its own straps cross the tile.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs are centred across the core, in steps of two sites from the
# first offset of 0.3 um. At 0.3 um, the 129.3 um core of release 1.6 left
# 4.8 um east of the last pair, and an output buffer there read 0.365% of
# drop in sign-off, against 0.3%.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair_width [expr {2 * 0.12 + 0.072}]
set pairs [expr {int(floor(($core_width - $pair_width) / 5.4)) + 1}]
set centred [expr {($core_width - ($pairs - 1) * 5.4 - $pair_width) / 2}]
set m5_offset [expr {0.3 + 0.108 * round(($centred - 0.3) / 0.108)}]
puts [format "M5 pairs: %d, offset %.3f um, %.3f um left east" $pairs $m5_offset \
  [expr {$core_width - $m5_offset - ($pairs - 1) * 5.4 - $pair_width}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $::env(OUT)
