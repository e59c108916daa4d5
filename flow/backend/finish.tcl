source $::env(TIC_ROOT)/flow/backend/corners.tcl
source $::env(TIC_ROOT)/flow/backend/reports.tcl

read_db $::env(IN)

# Fill cells alone, since decap cells placed after routing can break spacing
# to the wires above them. Each flavour's fill matches the implant of the cells
# beside the gap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
report_design_area

# The database and the DEF are written before extraction, which drops the
# router's patches.
set final [file rootname $::env(OUT)]
write_db $::env(OUT)
write_def $final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $final.v

# timing on extracted wires
read_corner_liberty {SS FF}
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
# The extractor writes the time of day into the header, which is set to the
# estimator's fixed date so that a rebuild gives the same file.
exec sed -i {1,10s/^\*DATE ".*"$/*DATE "11:11:11 Fri 11 11, 1111"/} $final.spef
read_spef -corner SS $final.spef
read_spef -corner FF $final.spef
report_stage "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
