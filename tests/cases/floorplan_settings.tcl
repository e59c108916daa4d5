source $::env(TIC_ROOT)/flow/tile/settings.tcl

# a core sized for too high a utilization, and routing on a metal the top owns
set utilization 0.65
set top_layer M7
