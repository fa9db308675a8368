source $::env(FLOW_SETTINGS)
set corners {ss ff}
source flow/corners.tcl
read_db $::env(FLOW_DIR)/2_place.odb
set_dont_use $dont_use
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[[$block findBTerm clk] getNet] getName]

# SINKS OF CLK
# Register and gate clock pins, found by tracing through the clock gates. The macros' clock pins are taken off the
# net before the tree is built and hung on the register tree afterwards, so that the tree builder does not put them
# on a tree of their own clocked early. Where the macros have clock gates of their own (gated_macros), each macro
# pin is found behind its gate, and the gate is taken off the net in its place.
set gated_macros [expr {[info exists gated_macros] && $gated_macros}]
set sinks {}
set gates {}
set macro_pins {}
set macro_gates {}
foreach pin [get_pins -of_objects [get_nets $clock_net]] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_full_name $pin]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_macro ""
    if {$gated_macros} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set gated_macro [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
    }
    if {$gated_macro ne ""} {
      lappend macro_pins $gated_macro
      dict set macro_gates $gated_macro $inst
    } else {
      lappend gates $inst
    }
  }
}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  lappend sinks [get_full_name $pin]
}
set sinks [lsort -unique [concat $sinks $macro_pins]]

proc pin_location {iterm} {
  if {![string match _* $iterm]} {
    set iterm [[ord::get_db_block] findITerm $iterm]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sum_x 0
set sum_y 0
foreach name $sinks {
  lassign [pin_location $name] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centroid_x [expr {$sum_x / [llength $sinks]}]
set centroid_y [expr {$sum_y / [llength $sinks]}]
puts "clk sinks [llength $sinks], gates [llength $gates], centroid [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] um"

# MACRO CLOCK PINS OFF
foreach name $macro_pins {
  if {[dict exists $macro_gates $name]} {
    [[dict get $macro_gates $name] findITerm CLK] disconnect
  } else {
    [[ord::get_db_block] findITerm $name] disconnect
  }
}

# TRUNK
# A chain of SLVT buffers from the clk pin at the southwest corner to the centroid, east on M6 and then north on
# M7, with a buffer every trunk_step microns.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_step 40.0
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set path_um [expr {(abs($centroid_x - $start_x) + abs($centroid_y - $start_y)) / double($dbu)}]
set stages [expr {max(1, int(ceil($path_um / $trunk_step)))}]
set step_dbu [expr {$path_um * $dbu / $stages}]
set run_x [expr {abs($centroid_x - $start_x)}]

# Each buffer goes in between the last one and the loads, so its input net is a span of the trunk and its output
# net is the trunk's end.
set trunk_net $clock_net
set trunk_insts {}
set trunk_nets {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $step_dbu}]
  if {$along <= $run_x} {
    set x [expr {$start_x + ($centroid_x > $start_x ? $along : -$along)}]
    set y $start_y
  } else {
    set x $centroid_x
    set rise [expr {$along - $run_x}]
    set y [expr {$start_y + ($centroid_y > $start_y ? $rise : -$rise)}]
  }
  set x [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 2 * $dbu)}]
  set buffer [insert_buffer -net $trunk_net -buffer_cell $trunk_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  lappend trunk_insts [get_full_name [get_cells $buffer]]
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]]
  set trunk_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]]
}
puts "trunk $stages stages over $path_um um, end net $trunk_net"

# CLOCK GATES AT THE TRUNK END
# Gates sit in a small block just east of the last trunk buffer, so that each gated branch starts where the free
# branches start.
set column 0
set row 0
foreach gate $gates {
  set x [expr {$centroid_x + (2 + $column * 2) * $dbu}]
  set y [expr {$centroid_y + $row * 270}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  incr row
  if {$row == 4} {
    set row 0
    incr column
  }
}
detailed_placement
foreach name $trunk_insts {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# TREE BELOW THE TRUNK
# One run from the clock roots with the trunk held, so gated and free branches are balanced against each other.
# Clock nets that reach no register, the trunk among them, keep to M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_touch $trunk_insts
clock_tree_synthesis -max_skew 40 -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# TRUNK ROUTING RULE
# The width table of M6 and M7 has no step at twice the minimum (0.064 um), so the trunk takes the next legal width,
# 0.16 um, and the spacing that the spacing table asks of a wide wire, which is more than twice the minimum.
# The tree builder clears the rules of the clock nets that it visits, so the rule is given after it.
create_ndr -name clk_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $trunk_nets {
  assign_ndr -ndr clk_trunk -net $name
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own, fed from the net above the ungated leaf buffer nearest to it, so
# it is clocked at the depth of the registers. Leaves are found by walking the tree's buffers down from the trunk
# end and stopping at the clock gates.
set leaves {}
set pending [list [$block findNet $trunk_net]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      incr register_loads
    }
  }
  set driver [$net getFirstOutput]
  if {$register_loads > 0 && [$net getName] ne $trunk_net} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set leaves [[$driver getInst] getName] [list [[$iterm getNet] getName] {*}[pin_location $driver]]
      }
    }
  }
}
puts "ungated leaf buffers of clk: [dict size $leaves]"

# The net that feeds a macro's gate: the input net of the tree buffer that drives the leaf, or the leaf's own input
# net where a trunk buffer drives it.
proc gate_feed {net_name} {
  global block trunk_insts
  set feed [$block findNet $net_name]
  set parent [[$feed getFirstOutput] getInst]
  if {[regexp {^BUF} [[$parent getMaster] getName]] && [$parent getName] ni $trunk_insts} {
    set feed [[$parent findITerm A] getNet]
  }
  return $feed
}

# With macro_gates_per_feed, a macro gate takes the nearest leaf whose feed carries fewer macro gates than that,
# because several gates and their wires on one tree net slow its edge past the clock-path slew limit.
set feed_cap [expr {[info exists macro_gates_per_feed] ? $macro_gates_per_feed : 0}]
set taken_feeds {}
set macro_buffer_cell BUFx8_ASAP7_75t_SL
foreach name $macro_pins {
  lassign [pin_location $name] x y
  set best ""
  set best_place {}
  set best_distance 1e18
  set limit [expr {[dict exists $macro_gates $name] ? $feed_cap : 0}]
  # A gate behind a feed buffer loads its feed with one buffer input beside the driver, so it takes the feed whose
  # driver is nearest, with no cap.
  set buffered [expr {[info exists macro_feed_buffer] && [dict exists $macro_gates $name]}]
  if {$buffered} {
    set limit 0
  }
  # Once every feed carries the cap, the cap rises by one for this gate, and the slew checks judge the result.
  while {$best eq ""} {
    dict for {leaf place} $leaves {
      lassign $place net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$buffered} {
        lassign [[[[gate_feed $net] getFirstOutput] getInst] getLocation] feed_x feed_y
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      }
      if {$limit > 0 && [llength [lsearch -all -exact $taken_feeds [[gate_feed $net] getName]]] >= $limit} continue
      if {$distance < $best_distance} {
        set best $net
        set best_place [list $leaf_x $leaf_y]
        set best_distance $distance
      }
    }
    if {$best eq "" && ($limit == 0 || $limit > [llength $macro_pins])} {
      error "no leaf of clk can feed the clock pin $name"
    }
    if {$best eq ""} {
      incr limit
      puts "every feed carries [expr {$limit - 1}] macro gates, so $name takes a feed with [expr {$limit - 1}]"
    }
  }
  set buffer_x [expr {($x + [lindex $best_place 0]) / 2.0 / $dbu}]
  set buffer_y [expr {($y + [lindex $best_place 1]) / 2.0 / $dbu}]
  # With macro_feed_buffer the gate and the macro's buffer stand by the macro pin, and a buffer of that cell at the
  # feed's driver drives the wire to the gate, so that a feed shared by far-apart macros carries no long wires.
  if {$buffered} {
    set buffer_x [expr {($x + 0.1 * ([lindex $best_place 0] - $x)) / $dbu}]
    set buffer_y [expr {($y + 0.1 * ([lindex $best_place 1] - $y)) / $dbu}]
  }
  if {[dict exists $macro_gates $name]} {
    # The gate stands in for the tree buffer above the leaf and the macro's buffer for the leaf, so the gate is fed
    # from the input net of the tree buffer that drives the leaf. It stands beside the macro's buffer, because a gate
    # of drive 1 can't drive the wire from the leaf. Its output net is marked as a clock net, so that the repair
    # after the tree does not buffer it as a signal.
    set feed [gate_feed $best]
    lappend taken_feeds [$feed getName]
    set gate [dict get $macro_gates $name]
    [$gate findITerm CLK] connect $feed
    $gate setLocation [expr {int($buffer_x * $dbu)}] [expr {int($buffer_y * $dbu)}]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts "$name gated by [$gate getName], fed from [$feed getName]"
    if {[info exists macro_feed_buffer]} {
      lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
      insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $macro_feed_buffer \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name clkbuf_feed -net_name clknet_feed
      [[$gate findITerm CLK] getNet] setSigType CLOCK
    }
  } else {
    [$block findITerm $name] connect [$block findNet $best]
    puts "$name fed from $best, leaf driver [expr {$best_distance / $dbu}] um away"
  }
  insert_buffer -load_pins [get_pins $name] -buffer_cell $macro_buffer_cell -location [list $buffer_x $buffer_y] \
    -buffer_name clkbuf_macro -net_name clknet_macro
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again once the tree stands.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The macros' inputs get 20 ps more hold uncertainty than the clock, which the hold repair turns into margin at
# their pins only.
set_clock_uncertainty -hold 28 [get_pins $macro_pins]

repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
check_placement -verbose

# REPORTS
report_clock_latency -clock clk
report_clock_skew -clock clk
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -format end -endpoint_count 1 -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -endpoint_count 1 -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $::env(FLOW_DIR)/3_cts.odb
