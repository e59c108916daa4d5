source $::env(TIC_ROOT)/flow/common/libraries.tcl

read_db $::env(IN)
read_cell_liberty TT
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Full-scale random codes make every data bit change in half the cycles. The
# activity is set on every net rather than propagated from the inputs, because
# the propagated density adds up through the multiplier trees to several
# transitions a cycle (127 mW for the tile against 18.6 mW).
set_power_activity -global -activity 0.5 -duty 0.5
report_power

set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set file [open $::env(OUT) w]
puts $file [format %.6f $total]
close $file
puts [format "tile power %.3f mW" [expr {$total * 1e3}]]
