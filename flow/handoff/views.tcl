source $::env(TIC_ROOT)/flow/common/libraries.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

read_cell_liberty $corner
if {$level eq "tic_top"} {
  source $::env(TIC_ROOT)/flow/top/macros.tcl
  read_macro_liberty $corner
}
read_db $::env(IN)

# The constraints are a copy of the mode's files without set_driving_cell,
# because write_timing_model adds the outside driver's delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The parasitics follow the constraints, so that the clock arrival that the
# port delays ask for does not time the design with reduced nets before the
# output loads are set.
read_spef $::env(SPEF)

# The chip derates the block's arcs and adds its own uncertainty, so the
# model is written without either.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The chip's derates reach the model's delay arcs but none of its checks, so
# the setup tables and the early companion's hold tables are given the
# constraints' on-chip variation (0.95 and 1.05) on the block's own paths.
source $::env(TIC_ROOT)/flow/handoff/early_model.tcl
set derates {0.95 1.05}
derate_setup_checks $views/${level}_$corner.lib $derates

# the early companion, for read_liberty -min (early_model.tcl gives the reason)
write_early_model $views/${level}_$corner.lib $views/${level}_${corner}_early.lib ${level}_${corner}_early $derates

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  set physical_only {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L}
  write_verilog -remove_cells $physical_only $views/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $views/$level.pg.v
}
