# WIRING CHECK
# Opens, dead ends, rings and overlapping pieces of one net by metal alone, which the rule check does not report.
proc wiring_faults {} {
  return [check_wiring]
}
