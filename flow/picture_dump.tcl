# Dumps the final layout's placement, ports, connectivity and routed clock wires from the DEF in IMAGE_DEF to the
# table in IMAGE_DUMP, one record a line, for flow/picture_render.py, which draws the unit and clock tree pictures.
# Fill cells are left out. Coordinates are in um.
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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set dump [open $::env(IMAGE_DUMP) w]

proc box_um {box} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# OUTLINE
puts $dump "die\t[box_um [$block getDieArea]]"
puts $dump "core\t[box_um [$block getCoreArea]]"

# INSTANCES
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "block" : "core"}]
  puts $dump "inst\t[$inst getName]\t[$master getName]\t$kind\t[box_um [$inst getBBox]]"
  incr cells
}

# PORTS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[[$box getTechLayer] getName]\t[box_um $box]"
    }
  }
}

# CONNECTIVITY
# One line a signal net, each terminal as instance/pin:direction:type, ports as the port name with PORT.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    lappend terms "[[$iterm getInst] getName]/[$mterm getName]:[$mterm getIoType]:[$mterm getSigType]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "PORT/[$bterm getName]:[$bterm getIoType]:PORT"
  }
  puts $dump "net\t[$net getName]\t[$net getSigType]\t[join $terms \t]"
  incr nets
}

# CLOCK WIRES
# Routed segments of every net that the DEF marks as a clock net, and of the nets that match a pattern of
# IMAGE_NETS, vias left out.
set wire_patterns {}
if {[info exists ::env(IMAGE_NETS)]} {
  set wire_patterns $::env(IMAGE_NETS)
}
proc drawn_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach pattern $::wire_patterns {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
  }
  return 0
}

set segments 0
foreach net [$block getNets] {
  if {![drawn_net $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $dump "wire\t[$net getName]\t[[$shape getTechLayer] getName]\t[box_um $shape]"
      incr segments
    }
  }
}

close $dump
puts "picture dump: $cells cells, $nets nets, $segments clock wire segments"
