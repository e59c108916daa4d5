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

# The early companion, for the top's read_liberty -min. Its hold checks carry
# the top's derates on the tile's own paths (0.95 and 1.05, the top's
# environment constraints), since the top derates no check.
source $::env(TIC_ROOT)/flow/handoff/early_model.tcl
write_early_model $::env(VIEWS)/tic_tile_$corner.lib $::env(VIEWS)/tic_tile_${corner}_early.lib \
  tic_tile_${corner}_early {0.95 1.05}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tic_tile.lef
}
