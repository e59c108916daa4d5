set platform $::env(PLATFORM_DIR)
set flavours {L R}

# the platform's release of each cell group, in every flavour and corner
proc read_cell_liberty {corner} {
  global platform flavours
  suppress_message STA 1212
  foreach flavour $flavours {
    foreach library [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                          INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                          OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
                          SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
                          SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
}

proc read_cell_lef {} {
  global platform flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}
