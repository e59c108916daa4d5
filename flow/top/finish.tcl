source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)

# Fill cells alone, as in the tile. Cells in the fence take VDD_CAL.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
connect_region_supply

# Verilog gives nets and cells one name space, and synthesis left nets such as
# u_cal/_15246_ beside a cell _15246_ that takes the region's supply, so a net
# that holds the name such a cell is about to take is renamed first.
set block [ord::get_db_block]
set region [$block findNet VDD_CAL]
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set inside [expr {[$pin getNet] eq $region}]
  if {$inside == [string match u_cal/* $name]} {
    continue
  }
  set new [domain_cell_name $name $inside]
  set net [$block findNet $new]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] || [$block findNet ${new}_net] ne "NULL" || ![$net rename ${new}_net]} {
      error "can't free the name $new for $name"
    }
  }
}
name_domain_cells
report_design_area

set final [file rootname $::env(OUT)]
write_db $::env(OUT)
write_def $final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $final.v

# timing on extracted wires
# The port budgets sit at the clocks' mean arrival, so the SDC is read after
# the parasitics, as sign-off reads it.
read_top_corners {SS FF}
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner SS $final.spef
read_spef -corner FF $final.spef
read_sdc $top_sdc
report_stage "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
