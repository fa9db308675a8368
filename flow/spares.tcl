# SETTINGS
foreach setting {spare_pitch spare_mix} {
  if {![info exists $setting]} {
    error "the settings give no $setting"
  }
}
if {![string is double -strict $spare_pitch] || $spare_pitch <= 0} {
  error "spare_pitch is no length in um: $spare_pitch"
}
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 2} {
  error "spare_mix is not a list of master and count: $spare_mix"
}
set db [ord::get_db]
set spare_tie_cell TIELOx1_ASAP7_75t_R

# ISLAND LAYOUT
# The island's cells, tie cell included, are shared out over a few rows, longest first into the shortest row, with
# as many rows as make the island near square and no fewer sites a row than the widest cell.
set island_cells {}
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![regexp {^[A-Z0-9]+?x[0-9p]} $name] || ![string is integer -strict $count] || $count < 1} {
    error "spare_mix names $name $count, which is no master and count"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend island_cells [list $master [$master getWidth]]
  }
}
lappend island_cells [list [$db findMaster $spare_tie_cell] [[$db findMaster $spare_tie_cell] getWidth]]
set island_cells [lsort -integer -decreasing -index 1 $island_cells]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total_width 0
foreach cell $island_cells {
  incr total_width [lindex $cell 1]
}
set widest [lindex $island_cells 0 1]
set island_rows [expr {max(1, min(round(sqrt(double($total_width) / $row_height)), $total_width / $widest))}]
for {set j 0} {$j < $island_rows} {incr j} {
  set row_cells($j) {}
  set row_width($j) 0
}
foreach cell $island_cells {
  set shortest 0
  for {set j 1} {$j < $island_rows} {incr j} {
    if {$row_width($j) < $row_width($shortest)} {
      set shortest $j
    }
  }
  lappend row_cells($shortest) [lindex $cell 0]
  incr row_width($shortest) [lindex $cell 1]
}
set island_width 0
for {set j 0} {$j < $island_rows} {incr j} {
  set island_width [expr {max($island_width, $row_width($j))}]
}
set island_height [expr {$island_rows * $row_height}]

# FREE ROOM
# Free spans of each row, in database units, keyed by the row's bottom edge. Taps, end caps, slice registers and
# macros with their halos are fixed and taken out. Cells of global placement are not legal yet and do not count.
proc take_span {spans left right} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$right <= $a || $left >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $left} {
      lappend kept [list $a $left]
    }
    if {$right < $b} {
      lappend kept [list $right $b]
    }
  }
  return $kept
}

set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([lindex [$row getOrigin] 0] - [[$block getCoreArea] xMin]) % $site_width} {
    error "row [$row getName] is off the site grid of the core"
  }
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [dict keys $free]]

set halo [expr {round($macro_halo * $dbu)}]
foreach wrapper [array names macro_inst] {
  set box [$macro_inst($wrapper) getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      dict set free $y [take_span [dict get $free $y] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $free $y]} {
      dict set free $y [take_span [dict get $free $y] [$box xMin] [$box xMax]]
    }
  }
}

# ISLAND SITES
# The free room nearest a point for an island whose centre lies within reach of the point in x and y, as the
# island's lower left corner, or an empty list.
proc island_site {point_x point_y reach} {
  global free row_ys row_height site_width island_rows row_width island_width island_height core
  set best {}
  set best_distance 1e18
  foreach y $row_ys {
    set centre_y [expr {$y + $island_height / 2}]
    if {abs($centre_y - $point_y) > $reach} continue

    # Starts that fit in every row of the island, as spans of the left edge.
    set starts {{-1e18 1e18}}
    for {set j 0} {$j < $island_rows} {incr j} {
      set row_y [expr {$y + $j * $row_height}]
      if {![dict exists $free $row_y]} {
        set starts {}
        break
      }
      set common {}
      foreach span [dict get $free $row_y] {
        lassign $span a b
        if {$b - $a < $row_width($j)} continue
        foreach start $starts {
          set low [expr {max([lindex $start 0], $a)}]
          set high [expr {min([lindex $start 1], $b - $row_width($j))}]
          if {$low <= $high} {
            lappend common [list $low $high]
          }
        }
      }
      set starts $common
    }

    set target [expr {$point_x - $island_width / 2}]
    foreach start $starts {
      lassign $start low high
      set low [expr {[$core xMin] + int(ceil(double($low - [$core xMin]) / $site_width)) * $site_width}]
      set high [expr {[$core xMin] + int(floor(double($high - [$core xMin]) / $site_width)) * $site_width}]
      if {$low > $high} continue
      set x [expr {[$core xMin] + round(double($target - [$core xMin]) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set centre_x [expr {$x + $island_width / 2}]
      if {abs($centre_x - $point_x) > $reach} continue
      set distance [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Takes an island's sites out of the free room and adds it to the list.
proc take_island {site} {
  global free row_height island_rows row_width islands
  lassign $site x y
  for {set j 0} {$j < $island_rows} {incr j} {
    set row_y [expr {$y + $j * $row_height}]
    dict set free $row_y [take_span [dict get $free $row_y] $x [expr {$x + $row_width($j)}]]
  }
  lappend islands $site
}

# GRID OF ISLANDS
# Points at the pitch, centred on the core. Each island goes to the free room nearest its point within the point's
# own grid square. A point under a macro whose square has no such room gets no island.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
set rows [expr {max(1, int(ceil(double([$core dy]) / $pitch)))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set islands {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {$first_x + $column * $pitch}]
    set point_y [expr {$first_y + $row * $pitch}]
    set site [island_site $point_x $point_y [expr {$pitch / 2}]]
    if {[llength $site]} {
      take_island $site
      continue
    }
    set covered 0
    foreach wrapper [array names macro_inst] {
      set box [$macro_inst($wrapper) getBBox]
      if {$point_x > [$box xMin] - $halo && $point_x < [$box xMax] + $halo &&
          $point_y > [$box yMin] - $halo && $point_y < [$box yMax] + $halo} {
        set covered 1
      }
    }
    if {!$covered} {
      error [format "no room for a spare island within %.1f um of %.3f %.3f" [expr {$pitch / 2.0 / $dbu}] \
        [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
    }
  }
}

# ISLANDS IN GAPS
# A point moved out of a macro can leave the channel beside it far from every island. Free room is sampled every
# micron along every other row, and the sample farthest from all islands gets an island of its own until none lies
# beyond 14 um, which keeps the sampling's error inside the 15 um that the spare check allows.
set gap_reach [expr {14.0 * $dbu}]
set samples {}
foreach {y next} $row_ys {
  foreach span [dict get $free $y] {
    lassign $span a b
    for {set x [expr {$a + $dbu / 2}]} {$x < $b} {incr x $dbu} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
set nearest [lrepeat [llength $samples] 1e18]
set fresh $islands
while {1} {
  set worst 0.0
  set index 0
  foreach sample $samples distance $nearest {
    lassign $sample x y
    foreach site $fresh {
      lassign $site left bottom
      set distance [expr {min($distance, hypot(max($left - $x, 0, $x - $left - $island_width),
        max($bottom - $y, 0, $y - $bottom - $island_height)))}]
    }
    lset nearest $index $distance
    if {$distance > $worst} {
      set worst $distance
      set worst_sample $sample
    }
    incr index
  }
  if {$worst <= $gap_reach} break
  lassign $worst_sample x y
  set site [island_site $x $y $gap_reach]
  if {![llength $site]} {
    error [format "no room for a spare island near %.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  take_island $site
  set fresh [list $site]
}
if {[llength $islands] == 0} {
  error "no room for a spare island at a pitch of $spare_pitch um"
}

# SPARE CELLS
# Named spare_<island>_<kind>_<n>, so that later steps find them by name. Every input, the flop's clock, scan
# input and scan enable among them, hangs on the island's tie net.
# The tie nets and the gates are marked dont_touch. Repair would otherwise give most inputs a tie cell of its own
# outside the island, and the flow's steps may resize or remove cells put in by hand. The flop is not marked,
# because the tree builder stops on a register that is.
set island 0
set spare_area 0.0
set spare_count 0
foreach place $islands {
  lassign $place left bottom
  incr island
  set tie_net [odb::dbNet_create $block spare_${island}_tie]
  set kinds {}
  for {set j 0} {$j < $island_rows} {incr j} {
    set x $left
    set y [expr {$bottom + $j * $row_height}]
    foreach master $row_cells($j) {
      regexp {^([A-Z0-9]+?)x[0-9p]} [$master getName] -> kind
      set kind [string tolower $kind]
      dict incr kinds $kind
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_[dict get $kinds $kind]]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} &&
            ([$mterm getIoType] eq "INPUT" || [$master getName] eq $spare_tie_cell)} {
          $iterm connect $tie_net
        }
      }
      if {![regexp {^(SDF|DFF)} [$master getName]]} {
        $inst setDoNotTouch 1
      }
      incr x [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  $tie_net setDoNotTouch 1
}
global_connect

# SHARE OF THE STANDARD CELLS
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "spare islands: %d, cells %d, area %.1f um2 (%.2f%% of standard cells)" [llength $islands] $spare_count \
  $spare_area [expr {100.0 * $spare_area / $cell_area}]]
