source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl

read_db $::env(IN)
read_cell_liberty SS
read_macro_liberty SS
source $platform/setRC.tcl
set block [ord::get_db_block]

# timing at SS, clocks still ideal
set mode $::env(MODE)
read_sdc $::env(TIC_ROOT)/constraints/tic_top/$mode.sdc
estimate_parasitics -placement
puts "mode $mode"
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format end -group_path_count 5
if {$mode ne "func"} {
  exit
}

# size
report_design_area
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "placed cells %d, %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]

# region
# Every member of the region's group must lie inside the fence, and every cell
# must take VDD_CAL exactly when it lies inside.
set group [$block findGroup PD_CAL]
set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
set outside 0
foreach inst [$group getInsts] {
  if {[[$inst getBBox] yMax] > [$fence yMax]} {
    incr outside
  }
}
set wrong_supply 0
set on_region_supply 0
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {$supply eq "NULL" || [$supply getNet] eq "NULL"} {
    continue
  }
  set inside [expr {[[$inst getBBox] yMax] <= [$fence yMax]}]
  set on_cal [expr {[[$supply getNet] getName] eq "VDD_CAL"}]
  incr on_region_supply $on_cal
  if {$on_cal != $inside} {
    incr wrong_supply
  }
}
puts "region: [llength [$group getInsts]] members, $outside outside the fence, $on_region_supply cells on VDD_CAL, $wrong_supply on the wrong supply"
