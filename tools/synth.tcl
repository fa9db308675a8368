# gatesyn tools/synth.tcl THREADS NETLIST SDC RTL...
lassign $argv threads netlist sdc
set rtl [lrange $argv 3 end]
set top hayward_bru
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# LIBRARIES
# LVT comes first, as the base flavour that sets the units, and the macros come last.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
# SYNTH_MACROS names a derivative's own set.
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT VIEWS
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan, so DFFHQx4, DFFLQx4, the set-reset flop
# and the latches are barred. Scan flops come only from the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# REGISTERS
# Registers keep their names and polarity, and none is joined or dropped, so that the netlist checks against the
# source register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTHESIS
read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc
synthesize
report_results
report_cell_usage -flat > [file rootname $netlist].cells.rpt
report_checks -path_count 20 > [file rootname $netlist].paths.rpt
write_register_record [file rootname $netlist].registers.tsv
write_netlist -flat $netlist
