source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/2_place.odb

# UNMATCHED CONSTRAINTS
# Every object query in the constraints must find something, unless it is asked with -quiet.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach item $unmatched {
  puts "unmatched constraint: $item"
}
puts "unmatched_constraints [llength $unmatched]"

# UNCONSTRAINED ENDPOINTS
source $platform/setRC.tcl
estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/2_place_setup_check.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report

# The timer lists the reset synchronisers' first stages, which only set_max_delay bounds. An endpoint counts as
# constrained when a path with a finite required time reaches it. Spare flops have their clock pins tied, so the
# timer lists them as unclocked: they are counted apart, and a list of unclocked pins that holds only spares is no
# finding.
set findings 0
set spare_pins 0
set unclocked_warning 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {[string match "Warning*" $pin]} {
    set unclocked_warning [string match "*unclocked*" $pin]
  }
  if {$pin eq "" || [string match {*:*} $line] && ![string match {*/*} $pin]} {
    if {$pin ne ""} {
      puts "setup check: $pin"
    }
    continue
  }
  if {[string match "Warning*" $pin]} {
    if {!$unclocked_warning && ![string match "*unconstrained endpoints*" $pin]} {
      incr findings
    }
    continue
  }
  if {[string match spare_* $pin]} {
    incr spare_pins
    continue
  }
  if {$unclocked_warning} {
    puts "unclocked: $pin"
    incr findings
    continue
  }
  set bounded 0
  set endpoint [get_pins -quiet $pin]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $pin]
  }
  foreach path_end [find_timing_paths -to $endpoint] {
    if {abs([$path_end slack]) < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    puts "unconstrained endpoint: $pin"
    incr findings
  }
}
close $channel
puts "unconstrained_endpoints $findings"
if {$spare_pins} {
  puts "spare_pins_unclocked $spare_pins"
}

# MACROS
# Inside the core, on the placement grid and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macro_insts $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro outside the core: [$inst getName]"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro off the grid: [$inst getName]"
    incr illegal
  }
  if {![$inst isFixed]} {
    puts "macro not fixed: [$inst getName]"
    incr illegal
  }
}
foreach first $macro_insts {
  foreach second $macro_insts {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "macros overlap: [$first getName] [$second getName]"
      incr illegal
    }
  }
}
puts "macros [llength $macro_insts]"
puts "illegal_macros $illegal"

# SUPPLIES
set unconnected 0
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    puts "supply not connected throughout: $supply"
    incr unconnected
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "supply pin unconnected: [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "unconnected_supplies $unconnected"

if {![info exists macro_count]} {
  set macro_count 8
}
if {[llength $unmatched] || $findings || $illegal || $unconnected || [llength $macro_insts] != $macro_count} {
  error "the globally placed design fails its checks"
}
