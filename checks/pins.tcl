read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($::env(CHECK_HALO) * $dbu)}]

# MACRO KEEP-OUTS
# A macro with its halo, as the rows see it.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {[llength $keep_outs] == 0} {
  error "no macro in $::env(CHECK_DB)"
}

# PINS BEHIND A MACRO
# A pin's reach is the strip from its die edge to the core edge, widened to its shape. A pin whose reach meets a
# macro's keep-out can only be routed around that macro.
set faults 0
set pins 0
set layer_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "$name has no pin shape"
    incr faults
    continue
  }
  incr pins
  set box [[lindex $bpins 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 <= [$die xMin]} {
    set x1 [$core xMin]
  } elseif {$x1 >= [$die xMax]} {
    set x0 [$core xMax]
  } elseif {$y0 <= [$die yMin]} {
    set y1 [$core yMin]
  } elseif {$y1 >= [$die yMax]} {
    set y0 [$core yMax]
  } else {
    puts "$name is not on the die edge"
    incr faults
    continue
  }
  foreach keep_out $keep_outs {
    lassign $keep_out macro kx0 ky0 kx1 ky1
    if {$x0 <= $kx1 && $kx0 <= $x1 && $y0 <= $ky1 && $ky0 <= $y1} {
      puts "$name lies behind $macro"
      incr faults
    }
  }

  # LAYER STREAM ROWS
  if {[regexp {^layer_tdata\[(\d+)\]$} $name -> bit]} {
    set row [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
    lappend layer_rows [list $bit [expr {$row / round(0.27 * $dbu)}]]
  }
}

# One layer bit a row, in bit order upwards, so that each slice register can sit in the row of its pin.
set previous ""
foreach entry [lsort -integer -index 0 $layer_rows] {
  lassign $entry bit row
  if {$previous ne "" && $row <= [lindex $previous 1]} {
    puts "layer_tdata\[$bit\] is in row $row, layer_tdata\[[lindex $previous 0]\] in row [lindex $previous 1]"
    incr faults
  }
  set previous $entry
}
if {[llength $layer_rows] != 128} {
  puts "[llength $layer_rows] layer data pins, 128 planned"
  incr faults
}

puts "pins $pins"
puts "pin_faults $faults"
exit [expr {$faults > 0}]
