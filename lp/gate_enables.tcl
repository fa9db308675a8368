set corners [list $::env(GATE_CORNER)]
source flow/corners.tcl
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
read_spef $::env(GATE_SPEF)

# GATE GROUPS
# Each clock gate counts for the bank in front of which it stands, named by its instance path.
proc gate_group {name} {
  if {[regexp {^u_(wmem[01]|feat[01]|skip|level2|map[01])\.u_gate\.u_icg$} $name]} {
    return macros
  }
  foreach {pattern group} {
    u_network.u_param_table.* "parameter table"
    u_blender.u_fifo.* "output FIFO"
    u_config.u_word_gate.* "weight word"
    u_network.u_requant.* requantizer
    u_network.u_writeback.* write-back
    u_blender.u_fetch.* "map fetch"
    u_network.u_mac_array.* "MAC columns"
    u_blender.u_gate.* blender
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

set worst {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr count
  set pin [get_pins [$inst getName]/ENA]
  set group [gate_group [$inst getName]]
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      puts "no $kind slack at [$inst getName]/ENA"
      exit 1
    }
    if {![dict exists $worst $group $kind] || $slack < [lindex [dict get $worst $group $kind] 0]} {
      dict set worst $group $kind [list $slack [$inst getName]]
    }
  }
}

# REPORT
puts "gates $count, corner $::env(GATE_CORNER)"
dict for {group kinds} $worst {
  lassign [dict get $kinds setup] setup setup_gate
  lassign [dict get $kinds hold] hold hold_gate
  puts [format "%-16s setup %8.1f ps (%s)  hold %8.1f ps (%s)" $group $setup $setup_gate $hold $hold_gate]
}
