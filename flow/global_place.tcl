source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/1_4_slices.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports

# MAC CHANNEL SCREEN
# The weight macros' read data crosses the channel in the band of their read-data pins, beside the fixed column
# slices. A density cap on that band keeps the product logic south of it and leaves the tracks to the read data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_inst([lindex [split [$inst getName] ./] 0]) $inst
  }
}
set west [expr {[[$macro_inst(u_wmem1) getBBox] xMax] / double($dbu) + $macro_halo}]
set east [expr {[[$macro_inst(u_wmem0) getBBox] xMin] / double($dbu) - $macro_halo}]
set low [expr {[[[$macro_inst(u_wmem0) findITerm {rd_out[0]}] getBBox] yMin] / double($dbu)}]
set high [expr {[[[$macro_inst(u_wmem0) findITerm {rd_out[255]}] getBBox] yMax] / double($dbu)}]
set screens {}
lappend screens [create_blockage -region [list $west [expr {$low - $mac_band_margin}] $east [expr {$high + $mac_band_margin}]] \
  -max_density [expr {round(100 * $mac_band_density)}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The screens serve global placement only. The placement check counts fixed cells under them as faults, and the
# room that they leave stays free for later buffers.
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

write_db $::env(FLOW_DIR)/2_1_global.odb
