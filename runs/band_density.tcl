# Standard-cell density in the bands in front of u_wmem's read-data and write-data pins, and in front of each
# column's 64 read-data pins, on the placed database in BAND_DB, over BAND_DEPTH um west of the macro.
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_wmem.u_ram]
set west [expr {[[$macro getBBox] xMin] / double($dbu)}]
set depth $::env(BAND_DEPTH)
set margin 2.7

proc pin_span {macro first last} {
  global dbu
  set low [[[$macro findITerm $first] getBBox] yMin]
  set high [[[$macro findITerm $last] getBBox] yMax]
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# BANDS
set bands [dict create]
dict set bands read [pin_span $macro {rd_out[0]} {rd_out[255]}]
dict set bands write [pin_span $macro {wd_in[0]} {wd_in[255]}]
for {set column 0} {$column < 4} {incr column} {
  dict set bands column$column [pin_span $macro "rd_out\[[expr {64 * $column}]\]" "rd_out\[[expr {64 * $column + 63}]\]"]
}

dict for {name span} $bands {
  lassign $span low high
  set x0 [expr {$west - $depth}]
  set y0 [expr {$low - $margin}]
  set y1 [expr {$high + $margin}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set ix0 [expr {max([$box xMin] / double($dbu), $x0)}]
    set ix1 [expr {min([$box xMax] / double($dbu), $west)}]
    set iy0 [expr {max([$box yMin] / double($dbu), $y0)}]
    set iy1 [expr {min([$box yMax] / double($dbu), $y1)}]
    if {$ix1 > $ix0 && $iy1 > $iy0} {
      set area [expr {$area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
    }
  }
  set band_area [expr {($west - $x0) * ($y1 - $y0)}]
  puts [format "band %s: x %.1f to %.1f, y %.1f to %.1f um, cell density %.1f%%" $name $x0 $west $y0 $y1 \
    [expr {100.0 * $area / $band_area}]]
}
