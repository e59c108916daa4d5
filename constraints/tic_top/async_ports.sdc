# cal_pgood comes from the regulator with no clock and enters through a two-stage
# synchronizer on clk. The bound keeps the wire from the north pin to the first stage
# within one period, so the synchronized value lags by the two or three cycles that the
# power controller allows for, and hold has no meaning on an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cal_pgood]
set_false_path -hold -from [get_ports cal_pgood]
