set corners [list $::env(CHECK_CORNER)]
source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# LIMIT
# The SDC's own clock-path limit, read from its text because the timer keeps it only per clock.
set limit ""
set file [open $::env(CHECK_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
close $file
if {$limit eq ""} {
  puts "no set_max_transition -clock_path in $::env(CHECK_SDC)"
  exit 1
}

# CLOCK-TREE PINS
# Every pin on a clock net: the tree's buffers and inverters, the clock gates and the sinks' clock pins.
set worst 0.0
set worst_pin ""
set pins 0
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  puts "no clock nets in $::env(CHECK_DB)"
  exit 1
}
set key clock_slew_$::env(CHECK_MODE)_$::env(CHECK_CORNER)_ps
puts "clock_tree_pins $pins"
puts [format "%s %.1f" $key $worst]
puts "clock_slew_limit_ps $limit"
puts "worst $worst_pin"
exit [expr {$over > 0}]
