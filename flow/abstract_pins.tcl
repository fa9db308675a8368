# SIGNAL PINS FROM AN ABSTRACT
# Each signal pin of the abstract becomes a pin of the same name, layer and rectangle, fixed. Supply pins come from
# the power grid. A port of the netlist that the abstract lacks, or the reverse, stops the floorplan.
set abstract [open $pin_abstract]
set pin ""
set use ""
set layer ""
set shapes {}
set pin_count 0
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use ""
      set shapes {}
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      lappend shapes [list $layer {*}[lrange $words 1 4]]
    }
    END {
      if {$pin eq "" || [lindex $words 1] ne $pin} continue
      if {$use eq "SIGNAL"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
          error "abstract pin $pin is not a port of the netlist"
        }
        if {[llength [$bterm getBPins]] > 0} {
          error "abstract pin $pin appears twice"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          lassign $shape layer_name left bottom right top
          odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] [expr {round($left * $dbu)}] \
            [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        }
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
      set pin ""
    }
  }
}
close $abstract

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in the abstract"
  }
}
puts "pins copied from $pin_abstract: $pin_count"
