export DESIGN_NAME = tic_top
export DESIGN_NICKNAME = tic_top

include $(TIC_ROOT)/flow/common/synth.mk

# the top's own settings on the patched copy of its sources
export VERILOG_FILES = $(addprefix $(TIC_ROOT)/$(ECO_SRC)/,$(filter-out rtl/tile/%,$(TOP_RTL)))
export VERILOG_DEFINES = -D TIC_POLY_ORDER=$(POLY_ORDER)
export SDC_FILE = $(TIC_ROOT)/constraints/tic_top/func.sdc

export ADDITIONAL_LEFS = $(TIC_TILE_VIEWS)/tic_tile.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TIC_TILE_VIEWS)/tic_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export SYNTH_KEEP_MODULES = tic_cal_region$$tic_top.u_cal
