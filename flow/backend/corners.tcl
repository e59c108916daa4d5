source $::env(TIC_ROOT)/flow/common/libraries.tcl

# Setup is repaired at SS and hold at FF, so both are loaded in one session.
# Each library goes to its corner by name, which read_cell_liberty can't do.
proc read_corner_liberty {corners} {
  global platform flavours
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
  }
}
