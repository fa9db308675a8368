source $::env(FLOW_SETTINGS)
source flow/views.tcl
source flow/scan_twin.tcl

# NETLIST
read_verilog $::env(SYNTH_NETLIST)
link_design hayward_bru
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY WRAPPER
# The netlist is flat, so each macro is found by the wrapper instance that starts its name.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_inst([lindex [split [$inst getName] ./] 0]) $inst
  }
}
if {![info exists macro_wrappers]} {
  set macro_wrappers {u_feat0 u_feat1 u_wmem1 u_wmem0 u_skip u_level2 u_map0 u_map1}
}
foreach wrapper $macro_wrappers {
  if {![info exists macro_inst($wrapper)]} {
    error "no macro found under $wrapper"
  }
  set width($wrapper) [expr {[[$macro_inst($wrapper) getMaster] getWidth] / double($dbu)}]
  set height($wrapper) [expr {[[$macro_inst($wrapper) getMaster] getHeight] / double($dbu)}]
}

# OUTLINE
# Flops count at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $core_aspect) / 0.054) * 0.054}]
  set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACES
# Each layout's macro script fills place() with origin and orientation by wrapper. Release 1.0's rows by default.
if {![info exists macro_placement]} {
  set macro_placement flow/macro_rows.tcl
}
source $macro_placement

# Sites in x, and M4 tracks in y so that the macro pins lie on them, rounded towards the inside of the core.
foreach wrapper [array names place] {
  lassign $place($wrapper) x y orientation
  set x [expr {min(max(round($x / 0.054) * 0.054, $x0), $x1 - $width($wrapper))}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  if {$y + $height($wrapper) > $y1} {
    set y [expr {floor(($y1 - $height($wrapper)) / 0.048 + 1e-6) * 0.048}]
  }
  place_macro -macro_name [$macro_inst($wrapper) getName] -location [list $x $y] -orientation $orientation -exact
  $macro_inst($wrapper) setPlacementStatus FIRM
}

# ROWS, HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap command can leave short rows beside macros without a tap, so those get taps here.
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict set tapped [lindex [$inst getLocation] 1],[expr {[lindex [$inst getLocation] 0] / ($tap_distance * $dbu)}] 1
  }
}
set bare_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set found 0
  foreach {key value} $tapped {
    lassign [split $key ,] tap_y
    if {$tap_y == $y} {
      set found 1
      break
    }
  }
  if {$found} continue
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x [expr {int($tap_distance * $dbu) / $site_width * $site_width}]} {
    set tap [odb::dbInst_create $block $tap_master bare_row_tap_$bare_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr bare_taps
  }
}
puts "taps added in bare rows: $bare_taps"

# PINS
# A layout that takes release 1.0's place in the SoC floorplan copies every signal pin's shape from that release's
# abstract. A layout in an outline of its own takes that abstract's order along each edge and places the pins by its
# own rules. Otherwise the pins are placed by edge below.
if {[info exists pin_abstract]} {
  source flow/abstract_pins.tcl
} elseif {[info exists pin_order_abstract]} {
  source flow/ordered_pins.tcl
} else {
  # LAYER STREAM PINS
  # One pin a row in bit order, so that each slice register of the blender sits in the row of its pin.
  set row_height 0.27
  set guide_top [expr {$y1 - $height(u_feat0) - 2 * $macro_halo}]
  set guide_bottom [expr {$guide_top - 12.0}]
  set layer_pins {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend layer_pins "layer_tdata\[$bit\]"
  }
  lappend layer_pins layer_tvalid layer_tlast layer_tready
  set layer_row [expr {int(($guide_bottom - 2.0 - $y0) / $row_height) - [llength $layer_pins] * $pin_pitch_rows}]
  set layer_bottom [expr {$y0 + $layer_row * $row_height}]
  foreach pin $layer_pins {
    place_pin -pin_name $pin -layer $pin_layer_west_east -location [list 0 [expr {$y0 + ($layer_row + 0.5) * $row_height}]] \
      -force_to_die_boundary
    incr layer_row $pin_pitch_rows
  }

  # CLOCK AND RESET AT THE SOUTHWEST CORNER
  place_pin -pin_name clk -layer $pin_layer_south -location [list [expr {$x0 + 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_south -location [list [expr {$x0 + 2.0}] 0] -force_to_die_boundary

  # OTHER PINS BY EDGE
  set_io_pin_constraint -pin_names [get_ports {guide_tdata[*] guide_tvalid guide_tlast guide_tready}] \
    -region left:$guide_bottom-$guide_top
  # Output pins stay below the lowest macro on the east edge.
  if {$east_stack} {
    set out_top [expr {$y0 + 35.0}]
  } else {
    set out_top [expr {[lindex $place(u_level2) 1] - 2 * $macro_halo}]
  }
  set_io_pin_constraint -pin_names [get_ports {out_tdata[*] out_tvalid out_tlast out_tready}] \
    -region right:[expr {$y0 + 2.0}]-$out_top
  set map_west [lindex $place(u_map0) 0]
  set map_east [expr {[lindex $place(u_map1) 0] + $width(u_map1)}]
  set_io_pin_constraint -pin_names [get_ports {ring_*}] -region bottom:[expr {$x0 + 5.0}]-[expr {$map_west - 5.0}]
  set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[expr {$map_east + 5.0}]-[expr {$x1 - 5.0}]
  place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south -exclude top:*
}

write_db $::env(FLOW_DIR)/1_1_floorplan.odb
