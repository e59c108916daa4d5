# The functional constraints with 600 ps of setup uncertainty on clk instead
# of 30 ps, far more than any closed clk path has to spare, so setup must fail.
source [file join [file dirname [file normalize [info script]]] .. .. constraints tic_top func.sdc]
set_clock_uncertainty -setup 600 [get_clocks clk]
