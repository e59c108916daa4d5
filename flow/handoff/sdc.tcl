source $::env(TIC_ROOT)/flow/common/libraries.tcl

set level $::env(LEVEL)
set mode $::env(MODE)

read_cell_liberty SS
if {$level eq "tic_top"} {
  source $::env(TIC_ROOT)/flow/top/macros.tcl
  read_macro_liberty SS
}
read_db $::env(IN)
read_spef $::env(SPEF)

# The mode's port delays count from the register nearest the mean clock
# arrival, which is found on the routed clock tree and written out by name.
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/constraints/$level/$mode.sdc
write_sdc -no_timestamp $::env(OUT)
