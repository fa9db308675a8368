set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
# FLOW_MACROS names a derivative's own set.
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macros $::env(FLOW_MACROS)
}

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# TIMING VIEWS AT SS
foreach vt {LVT RVT SLVT} {
  foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
