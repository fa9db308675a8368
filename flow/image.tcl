set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macros $::env(FLOW_MACROS)
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# PLACED VIEW
# Straps above M4 hide the cells, so they are left out of the picture.
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE_FILE)
