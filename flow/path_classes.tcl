set corners [list $::env(CLASS_CORNER)]
source flow/corners.tcl
read_db $::env(CLASS_DB)
# Ideal clocks before the tree stands (CLASS_CLOCKS=ideal), propagated after.
set ::clock_tree_built [expr {[info exists ::env(CLASS_CLOCKS)] && $::env(CLASS_CLOCKS) eq "ideal" ? 0 : 1}]
read_sdc $::env(CLASS_SDC)
# Extracted parasitics where a SPEF is given, else the placement's estimate, as the flow's stages use it.
if {$::env(CLASS_SPEF) ne ""} {
  read_spef -corner $::env(CLASS_CORNER) $::env(CLASS_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(CLASS_CORNER)
set slack_limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]

# PATH CLASS
# The class follows the endpoint's register, then the startpoint's where the endpoint is shared by several classes.
# Names are the RTL's register names, which synthesis keeps.
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return crossing
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return port
  }
  set block [ord::get_db_block]
  set start_inst [$block findInst [file dirname $start]]
  set end_inst [$block findInst [file dirname $end]]
  if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} {
    return "sram read"
  }
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    return "sram write"
  }
  switch -glob -- $end {
    *u_mac_array.u_column_*.pair_q* { return "mac pair adder" }
    *u_mac_array.u_column_*.tree_q* { return "mac adder tree" }
    *u_mac_array.u_column_*.accumulator_q* {
      if {[string match *accumulator_q* $start]} { return "accumulator loop" }
      return "accumulator input"
    }
    *u_mac_array.u_column_*.product_q* { return "mac product" }
    *u_requant.* { return "requantizer" }
    *u_lane.* { return "blend lanes" }
    *u_blender.u_interp.* { return "interpolation" }
  }
  return other
}

proc path_unit {end} {
  set name [file dirname $end]
  foreach unit {u_network.u_mac_array u_network.u_requant u_network.u_param_table u_network.u_sequencer
                u_network.u_feature_mux u_network.u_writeback u_blender.u_interp u_blender.u_fetch u_blender.u_fifo
                u_network u_blender u_guide u_ring u_cfifo u_config} {
    if {[string match $unit.* $name]} {
      return $unit
    }
  }
  if {![string match */* $end]} {
    return port
  }
  return [lindex [split $name .] 0]
}

# THRESHOLD VOLTAGE ON THE WORST PATHS
# Cells of the data path from the launching register to the endpoint, by the flavour that ends the cell's name.
set class_paths {}
proc count_vt {path_end class} {
  global vt_count
  set start [file dirname [get_full_name [get_property $path_end startpoint]]]
  set seen [dict create [file dirname [get_full_name [get_property $path_end endpoint]]] 1]
  foreach pin [[$path_end path] pins] {
    set inst [file dirname [get_full_name $pin]]
    if {$inst eq "." || $inst eq $start} break
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    set master [get_property [get_cells $inst] ref_name]
    set flavour macro
    regexp {_75t_([A-Z]+)$} $master -> flavour
    dict incr vt_count($class) $flavour
  }
}

# ENDPOINTS BY CLASS AND UNIT
set out [open $::env(CLASS_OUT) w]
puts $out "check\tslack_ps\tclass\tunit\tstart\tend"
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
  set count($check) 0
  set total($check) 0.0
  set class_worst($check) {}
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne ""} { set start_clock [get_full_name $start_clock] }
    if {$end_clock ne ""} { set end_clock [get_full_name $end_clock] }
    set slack [get_property $path_end slack]
    set class [path_class $start $end $start_clock $end_clock]
    set unit [path_unit $end]
    puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $class $unit $start $end]
    if {![dict exists $class_worst($check) $class]} {
      dict set class_worst($check) $class $slack
    }
    if {$check eq "max" && [dict get [dict incr class_paths $class] $class] <= 20} {
      count_vt $path_end $class
    }
    if {$slack < 0} {
      incr count($check)
      set total($check) [expr {$total($check) + $slack}]
      dict incr by_class($check) $class
      dict incr by_unit($check) $unit
    }
  }
}
close $out

# SUMMARY
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "%s %s wns %.1f ps" $corner $name [worst_slack -$check -corner $corner]]
  puts [format "%s %s tns %.1f ps" $corner $name $total($check)]
  puts [format "%s %s failing %d" $corner $name $count($check)]
  dict for {class slack} $class_worst($check) {
    puts [format "%s %s worst %s: %.1f ps" $corner $name $class $slack]
  }
  if {$check eq "max"} {
    foreach class [lsort [array names vt_count]] {
      set cells 0
      dict for {flavour number} $vt_count($class) {
        incr cells $number
      }
      set shares {}
      foreach flavour {SL L R macro} {
        set number [expr {[dict exists $vt_count($class) $flavour] ? [dict get $vt_count($class) $flavour] : 0}]
        lappend shares [format "%s %.0f%%" $flavour [expr {100.0 * $number / $cells}]]
      }
      puts [format "%s vt on the 20 worst paths of %s: %d cells, %s" $corner $class $cells [join $shares ", "]]
    }
  }
  if {[info exists by_class($check)]} {
    dict for {class number} $by_class($check) {
      puts [format "%s %s class %s: %d" $corner $name $class $number]
    }
    dict for {unit number} $by_unit($check) {
      puts [format "%s %s unit %s: %d" $corner $name $unit $number]
    }
  }
}
