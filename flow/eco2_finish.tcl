set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco2_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NEW WIRING
# Each net's new statements, in the DEF's routing syntax, are encoded into the patched layout: a tapped net's wire is
# appended to, and a new or rerouted net gets a wire of its own. Every other wire stays as the start layout has it.
proc encode {net kind parts} {
  global block tech
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$kind eq "tap"} {
    if {$wire eq "NULL"} {
      error "tapped net [$net getName] has no wire"
    }
    $encoder append $wire
  } else {
    if {$wire ne "NULL"} {
      error "net [$net getName] still has a wire"
    }
    $encoder begin [odb::dbWire_create $net]
  }
  foreach part $parts {
    set tokens [regsub -all {[()]} $part " "]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "unknown layer in: $part"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set rest [lrange $tokens 1 end]
    while {[llength $rest]} {
      set token [lindex $rest 0]
      if {$token eq "RECT"} {
        $encoder addRect {*}[lrange $rest 1 4]
        set rest [lrange $rest 5 end]
      } elseif {[string is integer -strict $token] || $token eq "*"} {
        if {$token ne "*"} {
          set x $token
        }
        if {[lindex $rest 1] ne "*"} {
          set y [lindex $rest 1]
        }
        $encoder addPoint $x $y
        set rest [lrange $rest 2 end]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "unknown via in: $part"
        }
        $encoder addTechVia $via
        set rest [lrange $rest 1 end]
      }
    }
  }
  $encoder end
}

set wiring [open $eco_dir/eco2_wiring.txt]
set net ""
set parts {}
set encoded 0
while {[gets $wiring line] >= 0} {
  if {[string match "net *" $line]} {
    if {$net ne ""} {
      encode $net $kind $parts
      incr encoded
    }
    lassign $line - name kind
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the wiring list is not in the layout"
    }
    set parts {}
  } else {
    lappend parts [string trim $line]
  }
}
if {$net ne ""} {
  encode $net $kind $parts
  incr encoded
}
close $wiring
puts "new wiring encoded on $encoded nets"

write_db $eco_dir/eco2.odb
write_def $eco_dir/eco2.def

# ROUTER'S RULE AND WIRING CHECKS
# Over the whole die, on the layout as it is written.
drt::check_drc -output_file $eco_dir/reports/eco2_drc.rpt
set violations 0
set report [open $eco_dir/reports/eco2_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "router rule check over the die: $violations violations"
source $::env(WIRING_CHECK)
set wiring_faults [wiring_faults]
if {$violations || $wiring_faults} {
  error "the ECO's layout breaks $violations routing rules and has $wiring_faults wiring faults"
}
