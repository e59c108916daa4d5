export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# slow corner, so that ABC maps against the sign-off clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The first flavour gives the flops, ties and clock buffers. With SLVT offered,
# ABC put 41% of the tile's cells on it (the bar is 28%), while LVT and RVT alone
# left the same cell count and over 190 ps of slack at SS before placement.
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow carry chains
# at this clock, so adders go to the ABC delay script like any other logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
