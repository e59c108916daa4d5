source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl

set corner $::env(CORNER)
read_db $::env(IN)
read_cell_liberty $corner
read_macro_liberty $corner
set ::tic_abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
read_spef $::env(SPEF)

# The chip derates the block's arcs and adds its own uncertainty, so the
# model is written without either.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

file mkdir $::env(VIEWS)
write_timing_model -library_name tic_top_$corner -cell_name tic_top $::env(VIEWS)/tic_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tic_top.lef
}
