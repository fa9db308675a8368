# Release 1.0's pins scaled into the derivative's die along their edges by 0.892, the square root of the area
# ratio: the pin plan that the floorplan must not take.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 0.892

set abstract [open $::env(PIN_ABSTRACT)]
set pin ""
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set shape {}
    }
    RECT {
      if {$pin ne "" && $shape eq ""} {
        set shape [lrange $words 1 4]
        set old($pin) $shape
      }
    }
  }
}
close $abstract

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![info exists old($name)] || [$bterm getSigType] in {POWER GROUND}} continue
  lassign $old($name) left bottom right top
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    if {$left <= 0.0 || $bx1 >= [$die xMax]} {
      set middle [expr {round(($bottom + $top) / 2 * $scale * $dbu)}]
      set half [expr {($by1 - $by0) / 2}]
      odb::dbBox_create $bpin $layer $bx0 [expr {$middle - $half}] $bx1 [expr {$middle + $half}]
    } else {
      set middle [expr {round(($left + $right) / 2 * $scale * $dbu)}]
      set half [expr {($bx1 - $bx0) / 2}]
      odb::dbBox_create $bpin $layer [expr {$middle - $half}] $by0 [expr {$middle + $half}] $by1
    }
    $bpin setPlacementStatus FIRM
    incr moved
  }
}
puts "pins scaled: $moved"
write_db $::env(BAD_DB)
