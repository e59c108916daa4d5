create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is divided from clk outside the block and its rising edges coincide with
# every other rising edge of clk, so both clocks start at 0 and are timed as synchronous
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
