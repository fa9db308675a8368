read_db $::env(CHECK_DB)

# Standard cells that do logic count; taps, fillers and decaps do not.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "no standard cells in $::env(CHECK_DB)"
  exit 1
}
set percent [expr {100.0 * $slvt / $cells}]
puts "slvt_cells $slvt"
puts "logic_cells $cells"
puts [format "slvt_pct %.1f" $percent]
exit [expr {$percent > 28.0}]
