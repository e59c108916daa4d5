source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)

# Fill cells alone, as in the tile. Cells in the fence take VDD_CAL.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
connect_region_supply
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
