source $::env(FLOW_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

if {![info exists spare_mix] || [llength $spare_mix] == 0 || [llength $spare_mix] % 2} {
  puts "the settings in $::env(FLOW_SETTINGS) give no spare_mix"
  exit 1
}

# ISLANDS BY NAME
# Spare cells are named spare_<island>_<kind>_<n>. An island's box is the box around its cells.
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
    lappend faults "[$inst getName] names no island"
    continue
  }
  dict lappend spares $island $inst
  set box [$inst getBBox]
  if {![info exists island_box($island)]} {
    set island_box($island) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $island_box($island) x0 y0 x1 y1
    set island_box($island) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set island_ids [lsort -integer [dict keys $spares]]
if {[llength $island_ids] == 0} {
  puts "spare_islands 0"
  puts "no spare cells in $::env(CHECK_DB)"
  exit 1
}

# Islands are numbered from 1 without a gap.
for {set island 1} {$island <= [lindex $island_ids end]} {incr island} {
  if {![dict exists $spares $island]} {
    lappend faults "island $island is missing"
  }
}

# MIX
foreach island $island_ids {
  set held {}
  foreach inst [dict get $spares $island] {
    dict incr held [[$inst getMaster] getName]
  }
  foreach {master count} $spare_mix {
    set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
    if {$found < $count} {
      lappend faults "island $island holds $found $master of $count"
    }
  }
}

# USED SPARES
# A fix's change list names the spares that it uses and each pin's net. Those are checked against the list, and
# every other spare as before.
set used {}
if {[info exists ::env(SPARE_CHANGES)]} {
  set changes [open $::env(SPARE_CHANGES)]
  while {[gets $changes line] >= 0} {
    lassign [split $line ,] name master x y pin net_before net_after
    if {[string match spare_* $name]} {
      dict set used $name $pin $net_after
    }
  }
  close $changes
  if {[dict size $used] == 0} {
    puts "the change list $::env(SPARE_CHANGES) names no spare cell"
    exit 1
  }
  dict for {name pins} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "used spare $name is not in the layout"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {![dict exists $pins [$mterm getName]]} {
        lappend faults "$name/[$mterm getName] is missing from the change list"
      } elseif {[dict get $pins [$mterm getName]] ne $net_name} {
        lappend faults "$name/[$mterm getName] is on $net_name, the change list says [dict get $pins [$mterm getName]]"
      }
    }
    if {[$inst isDoNotTouch]} {
      lappend faults "used spare $name is marked dont_touch"
    }
  }
}

# TIES, OPEN OUTPUTS AND FLOPS
# Every input hangs on a net driven by a tie cell of its own island, every output but the tie's is open, and a
# spare flop is on no scan chain, has its clock tied and is not marked dont_touch.
set spare_cells 0
set spare_used 0
set spare_flops 0
set spare_area 0.0
foreach island $island_ids {
  foreach inst [dict get $spares $island] {
    set name [$inst getName]
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[dict exists $used $name]} {
      incr spare_used
      continue
    }
    if {[dict size $used] && ![regexp {^(SDF|DFF|TIE)} [$master getName]] && ![$inst isDoNotTouch]} {
      lappend faults "free spare $name has lost dont_touch"
    }
    set tie [string match TIELO* [$master getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin $name/[$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
            ![string match spare_${island}_* [[$driver getInst] getName]]} {
          lappend faults "$pin is not on the tie net of island $island"
        }
      } elseif {!$tie && $net ne "NULL"} {
        lappend faults "$pin is connected to [$net getName]"
      }
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    incr spare_flops
    foreach pin {SI QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$pin eq "QN" || $driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend faults "spare flop $name is on a scan chain at $pin"
      }
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getFirstOutput] eq "NULL" ||
        ![string match TIELO* [[[[$clock getFirstOutput] getInst] getMaster] getName]]} {
      lappend faults "spare flop $name has its clock pin on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
    }
    if {[$inst isDoNotTouch]} {
      lappend faults "spare flop $name is marked dont_touch"
    }
  }
}

# DISTANCE TO THE NEAREST ISLAND
# From the centre of every standard cell but spares, taps, end caps and fillers to the nearest island's box. The
# island that served the last cell is tried first, and a cell stops looking once it can neither be the worst nor
# lie too far.
set reach 15.0
set cell_area 0.0
set worst 0.0
set worst_cell ""
set far 0
set last [lindex $island_ids 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  foreach island [concat $last $island_ids] {
    lassign $island_box($island) x0 y0 x1 y1
    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
      set last $island
    }
    if {$nearest <= min($worst, $reach)} break
  }
  if {$nearest > $reach} {
    incr far
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {$cell_area == 0.0} {
  puts "no standard cells in $::env(CHECK_DB)"
  exit 1
}
if {$far} {
  lappend faults [format "%d standard cells lie more than %.1f um from an island, the farthest %s at %.2f um" $far \
    $reach $worst_cell $worst]
}

puts "spare_islands [llength $island_ids]"
puts "spare_cells $spare_cells"
puts "spare_flops $spare_flops"
if {[dict size $used]} {
  puts "spare_used $spare_used"
}
puts [format "spare_area_um2 %.1f" $spare_area]
puts [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
puts [format "spare_distance_max_um %.2f" $worst]
foreach fault $faults {
  puts $fault
}
exit [expr {[llength $faults] > 0}]
