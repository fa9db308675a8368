set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
# FLOW_MACROS names a derivative's own set.
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macros $::env(FLOW_MACROS)
}

# TIMING VIEWS BY CORNER
# The caller names the corners (ss, tt, ff). The macros have a typical view only, which stands in at every corner.
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                        AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
