source $::env(TIC_ROOT)/flow/common/libraries.tcl

read_db $::env(IN)
read_cell_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# timing in func at SS, clocks still ideal
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format end -group_path_count 5

# size
report_design_area
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
}
puts "placed cells $cells, of which sequential $flops"

# picture
set ::env(IMAGE) [file normalize $::env(IMAGE)]
gui::show "source $::env(TIC_ROOT)/flow/tile/picture.tcl" false
