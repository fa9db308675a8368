set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/eco2_spliced.def
set block [ord::get_db_block]

# DONT_TOUCH MARKS
set marks [open $eco_dir/eco2_dont_touch.txt]
set marked 0
while {[gets $marks line] >= 0} {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "$kind $name of the dont_touch list is not in the layout"
  }
  $object setDoNotTouch 1
  incr marked
}
close $marks
puts "dont_touch restored on $marked objects"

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
