# PIN ORDER FROM THE ABSTRACT
# Each signal pin of the abstract gives its layer, its shape and its place along its edge. The pins keep that order
# along each edge, and take new places by the rules below.
set abstract [open $pin_order_abstract]
set pin ""
set abstract_width 0.0
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      if {$pin eq ""} {
        set abstract_width [lindex $words 1]
      }
    }
    PIN {
      set pin [lindex $words 1]
      set use ""
      set shape {}
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$shape eq ""} {
        set shape [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {$use eq "SIGNAL"} {
          set old_shape($pin) $shape
        }
        set pin ""
      }
    }
  }
}
close $abstract
if {$abstract_width <= 0.0} {
  error "no outline in $pin_order_abstract"
}

# The edge of each pin and its place along that edge.
set edge_pins {west {} east {} south {}}
foreach name [array names old_shape] {
  lassign $old_shape($name) layer left bottom right top
  if {$left <= 0.0} {
    dict lappend edge_pins west [list $name [expr {($bottom + $top) / 2}]]
  } elseif {$right >= $abstract_width} {
    dict lappend edge_pins east [list $name [expr {($bottom + $top) / 2}]]
  } elseif {$bottom <= 0.0} {
    dict lappend edge_pins south [list $name [expr {($left + $right) / 2}]]
  } else {
    error "abstract pin $name is not on the west, east or south edge"
  }
}
foreach edge {west east south} {
  set order($edge) {}
  foreach entry [lsort -real -index 1 [dict get $edge_pins $edge]] {
    lappend order($edge) [lindex $entry 0]
    set old_place([lindex $entry 0]) [lindex $entry 1]
  }
}

# WEST EDGE
# The layer stream pins, lowest on the edge, one a row in bit order and ending 2 um below the guide pins, so that
# each blender slice register sits in the row of its pin. The guide stream pins share the 12 um below u_feat0's
# halo evenly, in their order.
set row_height 0.27
set guide_top [expr {$y1 - $height(u_feat0) - 2 * $macro_halo}]
set guide_bottom [expr {$guide_top - 12.0}]
set layer_pins {}
set guide_pins {}
foreach name $order(west) {
  if {[string match layer_* $name]} {
    if {[llength $guide_pins] > 0} {
      error "layer pin $name lies above a guide pin in $pin_order_abstract"
    }
    lappend layer_pins $name
  } elseif {[string match guide_* $name]} {
    lappend guide_pins $name
  } else {
    error "west pin $name belongs to neither stream"
  }
}
set row [expr {int(($guide_bottom - 2.0 - $y0) / $row_height) - [llength $layer_pins]}]
foreach name $layer_pins {
  set new_place($name) [expr {$y0 + ($row + 0.5) * $row_height}]
  incr row
}
set step [expr {($guide_top - $guide_bottom) / [llength $guide_pins]}]
set guide_y [expr {$guide_bottom + $step / 2}]
foreach name $guide_pins {
  set new_place($name) $guide_y
  set guide_y [expr {$guide_y + $step}]
}

# EAST EDGE
# The output stream pins keep their heights, below the lowest macro on the edge.
foreach name $order(east) {
  set new_place($name) $old_place($name)
}

# SOUTH EDGE
# Each group keeps its distance from its anchor: the core's west end, the middle of the map pair, which faces the
# die's middle, or the core's east end.
set old_x0 $core_margin
set old_x1 [expr {$abstract_width - $core_margin}]
foreach name $order(south) {
  set anchor ""
  foreach {pattern where} $south_pin_anchors {
    if {[string match $pattern $name]} {
      set anchor $where
      break
    }
  }
  switch -- $anchor {
    west {
      set new_place($name) [expr {$x0 + $old_place($name) - $old_x0}]
    }
    middle {
      set new_place($name) [expr {($x0 + $x1) / 2 + $old_place($name) - ($old_x0 + $old_x1) / 2}]
    }
    east {
      set new_place($name) [expr {$x1 + $old_place($name) - $old_x1}]
    }
    default {
      error "south pin $name has no anchor"
    }
  }
}

# PLACEMENT ON TRACKS
# Each pin takes the free track of its layer nearest its place. The order must come out as the abstract's on
# every edge, else the floorplan stops.
set tech [$db getTech]
set die_x1 [expr {$x1 + $core_margin}]
set pin_count 0
foreach edge {west east south} {
  set used {}
  set last -1
  foreach name $order($edge) {
    lassign $old_shape($name) layer_name left bottom right top
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "south"} {
      set tracks [$grid getGridX]
      set half [expr {round(($right - $left) * $dbu / 2)}]
      set depth [expr {round(($top - $bottom) * $dbu)}]
    } else {
      set tracks [$grid getGridY]
      set half [expr {round(($top - $bottom) * $dbu / 2)}]
      set depth [expr {round(($right - $left) * $dbu)}]
    }
    set target [expr {round($new_place($name) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best <= $last} {
      error "$name would break the pin order on the $edge edge"
    }
    lappend used $best
    set last $best
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "abstract pin $name is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    switch -- $edge {
      west {
        odb::dbBox_create $bpin $layer 0 [expr {$best - $half}] $depth [expr {$best + $half}]
      }
      east {
        set right_edge [expr {round($die_x1 * $dbu)}]
        odb::dbBox_create $bpin $layer [expr {$right_edge - $depth}] [expr {$best - $half}] $right_edge [expr {$best + $half}]
      }
      south {
        odb::dbBox_create $bpin $layer [expr {$best - $half}] 0 [expr {$best + $half}] $depth
      }
    }
    $bpin setPlacementStatus FIRM
    incr pin_count
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in $pin_order_abstract"
  }
}
puts "pins placed in the order of $pin_order_abstract: $pin_count"
