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
if {![info exists mac_read_macro]} {
  set mac_read_macro u_wmem0
  set mac_facing_macro u_wmem1
}
set east [expr {[[$macro_inst($mac_read_macro) getBBox] xMin] / double($dbu) - $macro_halo}]
if {$mac_facing_macro ne ""} {
  set west [expr {[[$macro_inst($mac_facing_macro) getBBox] xMax] / double($dbu) + $macro_halo}]
} else {
  set west [expr {$east + $macro_halo - $mac_channel}]
}
set low [expr {[[[$macro_inst($mac_read_macro) findITerm {rd_out[0]}] getBBox] yMin] / double($dbu)}]
set high [expr {[[[$macro_inst($mac_read_macro) findITerm {rd_out[255]}] getBBox] yMax] / double($dbu)}]
set screens {}
lappend screens [create_blockage -region [list $west [expr {$low - $mac_band_margin}] $east [expr {$high + $mac_band_margin}]] \
  -max_density [expr {round(100 * $mac_band_density)}]]

# HOLD ROOM AT MACRO INPUTS
# The macros need about 50 ps of hold at every input, which the hold repair meets with a few buffers an input.
# A screen along each macro's span of input pins leaves room for them next to the pins, sized by the input count.
set hold_buffer_area [expr {[[[ord::get_db] findMaster $hold_buffer_cell] getWidth] * \
  double([[[ord::get_db] findMaster $hold_buffer_cell] getHeight]) / $dbu / $dbu}]
foreach wrapper [lsort [array names macro_inst]] {
  set inst $macro_inst($wrapper)
  set box [$inst getBBox]
  set inputs 0
  set low [$box yMax]
  set high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin yMin])}]
    set high [expr {max($high, [$pin yMax])}]
    set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? "west" : "east"}]
    incr inputs
  }
  set low [expr {$low / double($dbu)}]
  set high [expr {$high / double($dbu)}]
  set room [expr {$hold_buffers_per_input * $inputs * $hold_buffer_area}]
  set depth [expr {max($macro_halo, $room / ($high - $low) / (1.0 - $hold_room_density))}]
  if {$edge eq "west"} {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - $depth}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $depth}]
  }
  lappend screens [create_blockage -region [list $x0 $low $x1 $high] -max_density [expr {round(100 * $hold_room_density)}]]
  puts [format "hold room: %s, %d inputs, %.1f um2 in %.2f x %.2f um on its %s edge" $wrapper $inputs $room $depth \
    [expr {$high - $low}] $edge]
}

# UNIT FENCES
# A unit that must sit by its pins, away from where the placer would pull it, gets a fence: the rows between a
# macro's south edge and the core's south edge, from the macro's west edge to the core's east edge.
if {[info exists unit_fences]} {
  set core [$block getCoreArea]
  foreach {prefix wrapper} $unit_fences {
    set macro_box [$macro_inst($wrapper) getBBox]
    set fence [odb::dbRegion_create $block fence_[string map {. _} [string trimright $prefix .]]]
    odb::dbBox_create $fence [$macro_box xMin] [$core yMin] [$core xMax] \
      [expr {[$macro_box yMin] - round($macro_halo * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]] && ![$inst isFixed]} {
        $fence addInst $inst
        incr members
      }
    }
    puts [format "fence: %s, %d cells below %s" $prefix $members $wrapper]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The screens serve global placement only. The placement check counts fixed cells under them as faults, and the
# room that they leave stays free for later buffers.
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

# SPARE CELLS
if {[info exists spare_pitch]} {
  source flow/spares.tcl
}

write_db $::env(FLOW_DIR)/2_1_global.odb
