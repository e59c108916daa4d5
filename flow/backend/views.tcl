source $::env(TIC_ROOT)/flow/common/libraries.tcl

set corner $::env(CORNER)
read_db $::env(IN)
read_cell_liberty $corner
set ::tic_abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
read_spef $::env(SPEF)

# The top derates the tile's arcs and adds its own uncertainty, so the model is
# written without either.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [get_clocks clk]

file mkdir $::env(VIEWS)
write_timing_model -library_name tic_tile_$corner -cell_name tic_tile $::env(VIEWS)/tic_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tic_tile.lef
}
