export DESIGN_NAME = tic_tile
export DESIGN_NICKNAME = tic_tile

include $(TIC_ROOT)/flow/common/synth.mk

export VERILOG_FILES = $(addprefix $(TIC_ROOT)/,$(TILE_RTL))
export VERILOG_DEFINES = -D TIC_POLY_ORDER=$(POLY_ORDER)
export SDC_FILE = $(TIC_ROOT)/constraints/tic_tile/func.sdc
