source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl
source $::env(TIC_ROOT)/flow/backend/reports.tcl

# Setup is repaired at SS and hold at FF, so both corners are loaded, each
# with its own tile view. The SRAM's typical view serves both.
proc read_top_corners {corners} {
  global platform flavours tile_views
  define_corners {*}$corners
  suppress_message STA 1212
  foreach corner $corners {
    foreach flavour $flavours {
      foreach library [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                            INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                            OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
                            SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
                            SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
      }
    }
    # the early companion gives the tile's earliest outputs and hold checks
    # with the derates on its own paths (flow/backend/views.tcl)
    read_liberty -corner $corner -max $tile_views/tic_tile_$corner.lib
    read_liberty -corner $corner -min $tile_views/tic_tile_${corner}_early.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  }
}

set top_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
