source $::env(FLOW_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/eco2_patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCRATCH SESSION
# This session routes the ECO's connections alone and is thrown away: its wiring is spliced into the patched DEF.
# A tapped net keeps only its new pins, and a pin shape laid on a piece of its own wiring in M2 to M4, nearest the
# new pins, stands for the rest of it. Its old wiring stays as fixed shapes of its own, so the router ends on that
# piece and leaves the rest as it is. Other nets in the window are held as special wiring, and nets outside it are
# dropped. Dropped pins and the tapped nets' other pins show as violations here, which the final check does not see.
proc pin_of {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

set routed {}
set keep_pins {}
set tapped {}
set tap_file [open $eco_dir/eco2_taps.txt]
while {[gets $tap_file line] >= 0} {
  set kind [lindex $line 0]
  set net_name [lindex $line 1]
  switch $kind {
    tap {
      lappend routed $net_name
      lappend tapped $net_name
      dict set keep_pins $net_name [lrange $line 2 end]
    }
    new - whole {
      lappend routed $net_name
    }
    open {}
    default {
      error "unknown line in the tap list: $line"
    }
  }
}
close $tap_file

# WINDOW
set window_pins {}
foreach net_name $routed {
  set net [$block findNet $net_name]
  if {[dict exists $keep_pins $net_name]} {
    foreach name [dict get $keep_pins $net_name] {
      lappend window_pins [pin_of $name]
    }
  } else {
    foreach iterm [$net getITerms] {
      lappend window_pins $iterm
    }
  }
}
set margin [expr {round($eco_window_margin * $dbu)}]
set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
foreach iterm $window_pins {
  set box [$iterm getBBox]
  set x0 [expr {min($x0, [$box xMin] - $margin)}]
  set y0 [expr {min($y0, [$box yMin] - $margin)}]
  set x1 [expr {max($x1, [$box xMax] + $margin)}]
  set y1 [expr {max($y1, [$box yMax] + $margin)}]
}
puts [format "window %.3f %.3f %.3f %.3f um" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]

proc hold_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# The piece of a net's M2 to M4 wire nearest a pin: the segment's width across, and up to the access length along
# it, centred on the point nearest the pin.
proc access_piece {net iterm} {
  global eco_layers dbu
  set layers {}
  set tech [[ord::get_db] getTech]
  for {set level [[$tech findLayer [lindex $eco_layers 0]] getRoutingLevel]} \
      {$level <= [[$tech findLayer [lindex $eco_layers 1]] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {round($::eco_access_length * $dbu / 2)}]
  set best ""
  set best_distance 1e18
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
      continue
    }
    set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
    set nx [expr {min(max($px, $x0), $x1)}]
    set ny [expr {min(max($py, $y0), $y1)}]
    set d [expr {abs($nx - $px) + abs($ny - $py)}]
    if {$d < $best_distance} {
      if {$x1 - $x0 >= $y1 - $y0} {
        set piece [list [expr {max($x0, $nx - $half)}] $y0 [expr {min($x1, $nx + $half)}] $y1]
      } else {
        set piece [list $x0 [expr {max($y0, $ny - $half)}] $x1 [expr {min($y1, $ny + $half)}]]
      }
      set best [list [$shape getTechLayer] {*}$piece]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "[$net getName] has no wire in [join $layers {, }]"
  }
  return $best
}

set held 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  if {[lsearch -exact $tapped $net_name] >= 0} {
    set kept [dict get $keep_pins $net_name]
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $kept $name] < 0} {
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
    set access [access_piece $net [pin_of [lindex $kept 0]]]
    hold_wiring $net
    lassign $access layer ax0 ay0 ax1 ay1
    set bterm [odb::dbBTerm_create $net eco2_access_$net_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $ax0 $ay0 $ax1 $ay1
    $bpin setPlacementStatus FIRM
    puts [format "access to %s: %s %.3f %.3f %.3f %.3f um" $net_name [$layer getName] [expr {double($ax0) / $dbu}] \
      [expr {double($ay0) / $dbu}] [expr {double($ax1) / $dbu}] [expr {double($ay1) / $dbu}]]
    continue
  }
  if {[lsearch -exact $routed $net_name] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      hold_wiring $net
      $net setSpecial
      incr held
      continue
    }
  }
  odb::dbNet_destroy $net
  incr dropped
}
puts "nets held: $held, dropped: $dropped, routed: [llength $routed]"

# ROUTING
set bottom [lindex $eco_layers 0]
set top [lindex $eco_layers 1]
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $eco_dir/reports/eco2_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
write_def $eco_dir/eco2_scratch.def
