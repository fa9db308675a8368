source $::env(FLOW_SETTINGS)
source checks/scan_chains.tcl

# UTILIZATION AT THE FLOORPLAN
# Standard cells, taps and macros over the core, after the scan swap and before placement adds any buffer. The
# floorplan and the placed design are read in two sessions, one database each.
if {[info exists ::env(FLOORPLAN_DB)]} {
  read_db $::env(FLOORPLAN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set aspect [expr {[$core dx] / double([$core dy])}]
  puts [format "floorplan_utilization_pct %.1f" $utilization]
  puts [format "core_aspect %.3f" $aspect]
  set faults 0
  # A layout in a fixed outline sets its own range in its settings, with the reason there.
  if {![info exists utilization_range]} {
    set utilization_range {52.0 54.0}
  }
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    puts "utilization is outside $low to $high%"
    incr faults
  }
  if {abs($aspect / (4.0 / 3.0) - 1.0) > 0.03} {
    puts "outline is not near 4:3"
    incr faults
  }
  exit [expr {$faults > 0}]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
# Each inside the core, in its planned orientation, with no row or cell within its halo.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A layout with its own macro places lists them in its settings.
if {[info exists macro_orientations]} {
  set planned $macro_orientations
} else {
  set planned {u_feat0 MY u_feat1 R0 u_wmem1 MY u_wmem0 R0 u_skip R0 u_level2 R0 u_map0 MY u_map1 R0}
}
set halo [expr {int($macro_halo * $dbu) - 1}]
set macro_faults 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {wrapper orientation} $planned {
  set found {}
  foreach inst $macros {
    if {[string match $wrapper.* [$inst getName]] || [string match $wrapper/* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "macro under $wrapper: [llength $found] found"
    incr macro_faults
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "[$inst getName] lies outside the core"
    incr macro_faults
  }
  if {[$inst getOrient] ne $orientation} {
    puts "[$inst getName] is [$inst getOrient], planned $orientation"
    incr macro_faults
  }
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $keep_out [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
      puts "row [$row getName] inside the halo of [$inst getName]"
      incr macro_faults
    }
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {![[$other getMaster] isBlock] && [overlaps $keep_out [list [$other_box xMin] [$other_box yMin] \
        [$other_box xMax] [$other_box yMax]]]} {
      puts "[$other getName] inside the halo of [$inst getName]"
      incr macro_faults
    }
  }
}
puts "macros [llength $macros]"
puts "macro_faults $macro_faults"
incr faults $macro_faults

# PINS
# West: guide stream above the layer stream. East: output stream in the lower half. South: ring and scan.
# clk and rst_n within 10 um of the southwest corner. Nothing on the north edge, and no pin above M7.
set pin_faults 0
set guide_low 1e12
set layer_high -1e12
set corner_reach [expr {10 * $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "$name has no pin shape"
    incr pin_faults
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    guide_* {
      set expected west
      set guide_low [expr {min($guide_low, $y)}]
    }
    layer_* {
      set expected west
      set layer_high [expr {max($layer_high, $y)}]
    }
    out_* {
      set expected east
      if {$y > $middle_y} {
        puts "$name lies in the upper half of the east edge"
        incr pin_faults
      }
    }
    ring_* - scan_* {
      set expected south
    }
    clk - rst_n {
      set expected $side
      if {$side ni {south west} || [$box xMin] - [$die xMin] > $corner_reach || [$box yMin] - [$die yMin] > $corner_reach} {
        puts "$name is not at the southwest corner"
        incr pin_faults
      }
    }
    default {
      set expected unplanned
    }
  }
  if {$side ne $expected} {
    puts "$name is on the $side side, planned $expected"
    incr pin_faults
  }
  if {[scan $layer M%d level] != 1 || $level > 7} {
    puts "$name is on $layer"
    incr pin_faults
  }
}
if {$guide_low <= $layer_high} {
  puts "guide pins do not all lie above the layer pins"
  incr pin_faults
}
puts "pin_faults $pin_faults"
incr faults $pin_faults

# ROUTING LAYERS
# Signals and clocks on M1 to M7 by the flow's settings; M8 and M9 carry the SoC grid.
foreach range [list $signal_layers $clock_layers] {
  if {[scan [lindex [split $range -] 1] M%d top] != 1 || $top > 7} {
    puts "routing range $range reaches above M7"
    incr faults
  }
}
puts "top_signal_layer [lindex [split $signal_layers -] 1]"

# SCAN CHAINS
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend lengths [lindex [trace_chain $block $chain] 0]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "scan_chains [llength $lengths]"
puts "scan_chain_lengths [join $lengths ,]"
puts [format "scan_chain_spread_pct %.1f" $spread]
if {$spread > 5.0} {
  incr faults
}
exit [expr {$faults > 0}]
