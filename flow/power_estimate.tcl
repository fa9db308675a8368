source $::env(FLOW_SETTINGS)
set corners {tt}
source flow/corners.tcl
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# NETLIST FOR THE WORKLOAD RUN
# Taps, fillers and decaps have no logic, so they stay out of the netlist that the simulator runs.
if {[info exists ::env(POWER_NETLIST)]} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(POWER_NETLIST)
  exit
}

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
# With the extraction rules the estimate's wire capacitance follows the extracted one more closely than with the
# layer values alone: on release 1.1 clock power came 2% over the extracted figure with them and 5% without.
# A database saved after global route, or a routed one, keeps its route guides. One without them is routed here as
# the routing stage does it, but without that stage's repair, so the netlist stays the one that was simulated.
# POWER_SPEF, where given, takes extracted parasitics instead, to compare an estimate with the routed layout.
set_extraction_rules_file $platform/rcx_patterns.rules
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics from $::env(POWER_SPEF)"
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  if {$guided == 0} {
    set_routing_layers -signal $signal_layers -clock M6-M7
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-M7 0.25
    global_route -congestion_iterations 100 -congestion_report_file $power_dir/congestion.rpt
    puts "parasitics from a global route of this run"
  } else {
    puts "parasitics from the route guides of $guided nets in the database"
  }
  estimate_parasitics -global_routing
}

# WORKLOAD ACTIVITY
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
if {![file readable $activity] || [file size $activity] == 0} {
  error "no activity in $activity"
}
if {[string match *.vcd $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}

# ANNOTATION
# Pins of cells with a timing view count, supply pins and unconnected pins do not. A pin is annotated when the
# activity file gave it its own figure. On the ungated clock network the timer takes the clock's own activity
# instead, which the bench's clock matches; these pins are counted apart and not as annotated.
set pins 0
set annotated 0
set clock_pins 0
set unannotated [open $power_dir/unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
      error "no timing view of [get_property $inst ref_name] ([get_full_name $inst])"
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {saif vcd}} {
      incr annotated
    } else {
      if {$origin eq "clock"} {
        incr clock_pins
      }
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $unannotated
set annotated_percent [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]

# POWER BY GROUP
report_power
report_power -format json -digits 9 > $power_dir/groups.json
set file [open $power_dir/groups.json]
set text [read $file]
close $file
set groups {}
foreach {match group internal switching leakage total} [regexp -all -inline \
    {"(\w+)":\s*\{\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*([^\s,\}]+)} $text] {
  dict set groups $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    error "no $group group in $power_dir/groups.json"
  }
}

# SRAM FIGURES
# The limits' macro_mw figures are added on top of each macro's Liberty power, as the sign-off power analysis adds
# them, in the totals only. The instance table keeps the Liberty power alone, as the sign-off's table does.
set limits_file [open $::env(POWER_LIMITS)]
set table ""
set macro_mw {}
while {[gets $limits_file line] >= 0} {
  if {[regexp {^\s*\[+([^\]]+)\]+} $line -> table]} {
    continue
  }
  if {$table eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits_file
set macro_added_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      error "no macro_mw figure for $master in $::env(POWER_LIMITS)"
    }
    set macro_added_mw [expr {$macro_added_mw + [dict get $macro_mw $master]}]
    incr macro_count
  }
}

# INSTANCE TABLE
set scene [sta::cmd_scene]
set instances [open $power_dir/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $instances [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $instances

# FIGURES
proc milliwatts {groups group column} {
  return [expr {1e3 * [lindex [dict get $groups $group] $column]}]
}
set power_mw [expr {[milliwatts $groups Total 3] + $macro_added_mw}]
set macro_power_mw [expr {[milliwatts $groups Macro 3] + $macro_added_mw}]
set figures [list \
  power_mw $power_mw \
  clock_power_mw [milliwatts $groups Clock 3] \
  sequential_power_mw [milliwatts $groups Sequential 3] \
  combinational_power_mw [milliwatts $groups Combinational 3] \
  macro_power_mw $macro_power_mw \
  leakage_power_mw [milliwatts $groups Total 2] \
  std_cell_power_mw [expr {$power_mw - $macro_power_mw}] \
  internal_power_mw [milliwatts $groups Total 0] \
  switching_power_mw [milliwatts $groups Total 1] \
  macro_liberty_mw [milliwatts $groups Macro 3] \
  macro_added_mw $macro_added_mw \
  pins $pins \
  annotated_pins $annotated \
  clock_pins $clock_pins \
  annotated_percent $annotated_percent]
# The figures also go into a JSON file of the sign-off report's form, which lp/power_breakdown.py reads.
set summary [open $power_dir/power.txt w]
set entries {}
foreach {key value} $figures {
  if {![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts "$key $value"
  puts $summary "$key $value"
  lappend entries "\"$key\": $value"
}
close $summary
set report [open $power_dir/figures.json w]
puts $report "{\"figures\": {[join $entries {, }]}}"
close $report
puts [format "power_mw and macro_power_mw include %.3f mW of SRAM figures from %s on %d macros, over their Liberty\
  power; instances.tsv holds the Liberty power alone" $macro_added_mw $::env(POWER_LIMITS) $macro_count]

if {$annotated_percent < 95.0} {
  error [format "activity annotates %.1f%% of %d pins, under 95%%; see %s/unannotated.txt" \
    $annotated_percent $pins $power_dir]
}
