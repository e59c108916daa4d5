source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl

read_db $::env(IN)
read_cell_liberty SS
read_macro_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# scan_en is held in every mode, and repair leaves a held net unbuffered, so
# the flow treats it as a signal
unset_case_analysis [get_ports scan_en]

region_members

# ABC buffered for an unplaced netlist; the placer's own repair buffers by distance
remove_buffers

# register file guide
# The register file and the clk-side request registers are held at the west end
# of the always-on band, because the master copy's read path ends in them, and
# the AXI slave is then free to follow its pins to the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
set tile_boxes [lmap tile [instances_of tic_tile] {$tile getBBox}]
set column_west [lindex [lsort -integer [lmap box $tile_boxes {$box xMin}]] 0]
set column_bottom [lindex [lsort -integer [lmap box $tile_boxes {$box yMin}]] 0]
set guide [odb::dbRegion_create $block REGISTER_FILE]
odb::dbBox_create $guide $column_west [$fence yMax] [expr {$column_west + round(30.0 * $dbu)}] $column_bottom
set guided [odb::dbGroup_create $guide REGISTER_FILE]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_register_file.* $name] || [string match {local_*$_DFF_P_} $name]} {
    $guided addInst $inst
  }
}
if {![llength [$guided getInsts]]} {
  error "no register file instances for the guide"
}
puts "[llength [$guided getInsts]] instances guided to the register file's box"

# The placer adds every soft blockage to each region as a hard one (GPL-0301 at
# 315% in the fence), so the floorplan has none.
global_placement -timing_driven -density $place_density

# the guide binds global placement only
odb::dbGroup_destroy $guided
odb::dbRegion_destroy $guide

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT)
