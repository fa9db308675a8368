source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/1_3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY SOURCE NAME
# Synthesis appends the kind of flop to each register's name after a dollar sign, and the database escapes the
# brackets of a flat name.
foreach inst [$block getInsts] {
  set register([string map {\\ {}} [lindex [split [$inst getName] $] 0]]) $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_inst([lindex [split [$inst getName] ./] 0]) $inst
  }
}

# ROW OCCUPANCY
# Taps and end caps are already in the rows, and each register placed here is added.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_orient([$box yMin]) [$row getOrient]
  set taken([$box yMin]) {}
  set row_height [$box getDY]
  set site_width [[$row getSite] getWidth]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[info exists taken([$box yMin])]} {
      lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}
set core_box [$block getCoreArea]

# The row whose bottom lies nearest to y, in database units.
proc row_at {y} {
  global core_box row_height
  set row [expr {round(double($y - [$core_box yMin] - $row_height / 2) / $row_height)}]
  return [expr {[$core_box yMin] + $row * $row_height}]
}

# Places a register at the first free sites from x on in the row at y, fixes it and records its site.
proc place_register {name x y slice} {
  global register taken row_orient site_width sites dbu
  if {![info exists register($name)]} {
    error "slice register $name not found"
  }
  set inst $register($name)
  set width [[$inst getMaster] getWidth]
  set x [expr {($x + $site_width - 1) / $site_width * $site_width}]
  foreach span [lsort -integer -index 0 $taken($y)] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {($right + $site_width - 1) / $site_width * $site_width}]
    }
  }
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
  lappend sites [format "%s\t%s\t%.3f\t%.3f\t%s" $slice $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $row_orient($y)]
  return [expr {$x + $width}]
}
set sites {}

# LAYER PIPELINE
# One slice per layer and colour, each bit in the row of its west pin, with the pipeline stages running east.
for {set sample 0} {$sample < 12} {incr sample} {
  set layer [expr {$sample / 3}]
  set colour [lindex {red green blue} [expr {$sample % 3}]]
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {10 * $sample + $bit}]
    set pin [[lindex [[$block findBTerm "layer_tdata\[$index\]"] getBPins] 0] getBBox]
    set y [row_at [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set x [$core_box xMin]
    foreach stage $layer_stages {
      set x [place_register "$stage\[$index\]" $x $y layer${layer}_$colour]
      set x [expr {$x + round($layer_slice_gap * $dbu)}]
    }
  }
}

# MAC COLUMNS
# Column c reads bits 64c to 64c+63 of both weight macros, whose read-data pins face each other across the MAC
# channel at the same heights. Its registers fill the rows beside those pins in bit order, from the channel's
# middle outwards, and a row that two columns' pins share goes to the lower column.
set west [[$macro_inst(u_wmem1) getBBox] xMax]
set east [[$macro_inst(u_wmem0) getBBox] xMin]
set middle [expr {($west + $east) / 2}]
set column 0
foreach prefix $mac_columns {
  set low [[$macro_inst(u_wmem0) findITerm "rd_out\[[expr {64 * $column}]\]"] getBBox]
  set high [[$macro_inst(u_wmem0) findITerm "rd_out\[[expr {64 * $column + 63}]\]"] getBBox]
  set bottom [row_at [$low yMin]]
  if {$column > 0 && $bottom <= $top} {
    set bottom [expr {$top + $row_height}]
  }
  set top [row_at [$high yMax]]
  set rows [expr {($top - $bottom) / $row_height + 1}]
  set width 0
  foreach {name bits} $mac_registers {
    incr width [expr {($bits + $rows - 1) / $rows}]
  }
  set pitch [expr {[[$register($prefix.weight_q\[0\]) getMaster] getWidth] + round($mac_slice_gap * $dbu / $site_width) * $site_width}]
  set x [expr {$middle - $width * $pitch / 2}]
  foreach {name bits} $mac_registers {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set y [expr {$bottom + ($bit % $rows) * $row_height}]
      place_register "$prefix.$name\[$bit\]" [expr {$x + ($bit / $rows) * $pitch}] $y column$column
    }
    set x [expr {$x + (($bits + $rows - 1) / $rows) * $pitch}]
  }
  incr column
}

# SITE TABLE
set table [open $::env(FLOW_DIR)/slice_sites.tsv w]
puts $table "slice\tregister\tx_um\ty_um\torientation"
puts $table [join $sites \n]
close $table
puts "slice registers fixed: [llength $sites]"

write_db $::env(FLOW_DIR)/1_4_slices.odb
