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
  lappend sites [format "%s,%s,%.3f,%.3f,%s" $slice $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $row_orient($y)]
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
# middle outwards, and a row that two columns' pins share goes to the lower column. A single weight macro has no
# partner across the channel, so its slices stand against its pin edge in a channel of mac_channel um.
if {![info exists mac_read_macro]} {
  set mac_read_macro u_wmem0
  set mac_facing_macro u_wmem1
}
set east [[$macro_inst($mac_read_macro) getBBox] xMin]
if {$mac_facing_macro ne ""} {
  set west [[$macro_inst($mac_facing_macro) getBBox] xMax]
  set middle [expr {($west + $east) / 2}]
} else {
  set west [expr {$east - round($mac_channel * $dbu)}]
  set middle $east
}
set band_bottom [[[$macro_inst($mac_read_macro) findITerm "rd_out\[0\]"] getBBox] yMin]
set band_top [[[$macro_inst($mac_read_macro) findITerm "rd_out\[255\]"] getBBox] yMax]

# SLOTS BETWEEN M5 STRAPS
# Register columns stand between the core grid's M5 straps. A flop under a strap's via stacks has poor pin
# access, and the stacks already take some of the horizontal tracks that the read data crosses the channel on.
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] > $west && [$box xMin] < $east
          && [$box yMin] < $band_top && [$box yMax] > $band_bottom} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set flop_width [[$register([lindex $mac_columns 0].weight_q\[0\]) getMaster] getWidth]
set pitch [expr {$flop_width + round($mac_slice_gap * $dbu / $site_width) * $site_width}]
set clearance [expr {round($mac_strap_clearance * $dbu)}]
set slots {}
set x [expr {($west + round($macro_halo * $dbu) + $site_width - 1) / $site_width * $site_width}]
while {$x + $flop_width <= $east - round($macro_halo * $dbu)} {
  set clash 0
  foreach strap $straps {
    lassign $strap left right
    if {$x < $right + $clearance && $x + $flop_width > $left - $clearance} {
      set x [expr {($right + $clearance + $site_width - 1) / $site_width * $site_width}]
      set clash 1
      break
    }
  }
  if {!$clash} {
    lappend slots $x
    incr x $pitch
  }
}

set column 0
foreach prefix $mac_columns {
  set low [[$macro_inst($mac_read_macro) findITerm "rd_out\[[expr {64 * $column}]\]"] getBBox]
  set high [[$macro_inst($mac_read_macro) findITerm "rd_out\[[expr {64 * $column + 63}]\]"] getBBox]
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

  # The run of slots whose centre lies nearest the channel's middle.
  set first 0
  set best ""
  for {set index 0} {$index + $width <= [llength $slots]} {incr index} {
    set centre [expr {([lindex $slots $index] + [lindex $slots [expr {$index + $width - 1}]] + $flop_width) / 2}]
    if {$best eq "" || abs($centre - $middle) < $best} {
      set best [expr {abs($centre - $middle)}]
      set first $index
    }
  }
  if {$first + $width > [llength $slots]} {
    error "the MAC channel has [llength $slots] register slots between its straps, and column $column needs $width"
  }
  puts "column $column: $width of [llength $slots] register slots, $rows rows"

  # Slot columns in order, each a register and its first bit. The columns of a paired weight and activation
  # register alternate, so that each product's operands stand side by side.
  set order {}
  foreach {name bits} $mac_registers {
    set paired [lsearch -exact $mac_paired $name]
    if {$paired == 1} continue
    set partner [expr {$paired == 0 ? [lindex $mac_paired 1] : ""}]
    for {set bit 0} {$bit < $bits} {incr bit $rows} {
      lappend order [list $name $bit $bits]
      if {$partner ne ""} {
        lappend order [list $partner $bit [dict get $mac_registers $partner]]
      }
    }
  }
  foreach entry $order {
    lassign $entry name start bits
    for {set bit $start} {$bit < min($start + $rows, $bits)} {incr bit} {
      set y [expr {$bottom + ($bit % $rows) * $row_height}]
      place_register "$prefix.$name\[$bit\]" [lindex $slots $first] $y column$column
    }
    incr first
  }
  incr column
}

# SITE TABLE
# One comma-separated line a register: slice, register, x_um and y_um of the cell's origin, orientation.
set table [open $::env(FLOW_DIR)/hayward_bru_slices.csv w]
puts $table "# Hayward-BRU slice sites, generated by the slice placement of the floorplan (flow/slices.tcl); do not edit"
puts $table "slice,register,x_um,y_um,orientation"
puts $table [join $sites \n]
close $table
puts "slice registers fixed: [llength $sites]"

write_db $::env(FLOW_DIR)/1_4_slices.odb
