set corners [list $::env(REPORT_CORNER)]
source flow/corners.tcl
read_db $::env(REPORT_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(REPORT_PARASITICS)/[string toupper $corner].spef
}
# The sign-off run's effective constraints are written in ns, with its reference pins for the port budgets.
set_cmd_units -time ns
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set leaf [$block findNet $::env(REPORT_LEAF)]

# TAPPED LEAF
# Slew at every sink of the leaf, and the spread of the clock's arrival over them, at each corner.
foreach corner $corners {
  set worst_slew 0.0
  set early 1e9
  set late -1e9
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew * 1000.0)}]
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival * 1000.0)}]
    set late [expr {max($late, $arrival * 1000.0)}]
  }
  puts [format "leaf %s %s: sinks %d, slew max %.1f ps, arrival %.1f to %.1f ps, spread %.1f ps" \
    [$leaf getName] $corner [expr {[llength [$leaf getITerms]] - 1}] $worst_slew $early $late [expr {$late - $early}]]
}
