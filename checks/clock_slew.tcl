# Clock-path slew: every input pin of the clock network (tree buffers and inverters, clock gates, lockup latches,
# register and macro clock pins) against the clock-path limit of the mode's SDC, at one corner. Also prints the worst
# data-pin slew as a figure; the data limit itself is judged by sign-off.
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

# CLOCK NETWORK
# Traced from each clock port through buffers, inverters and clock gates, whatever the nets' types, down to the
# pins that end it.
set block [ord::get_db_block]
set clock_iterms {}
set visited {}
set pending {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "no net on clock port $port"
    exit 1
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend clock_iterms $iterm
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] && [$iterm getMTerm] ne "NULL" &&
        [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set worst 0.0
set worst_pin ""
set over 0
set on_clock {}
foreach iterm $clock_iterms {
  set slew [pin_slew $iterm]
  dict set on_clock [$iterm getId] 1
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set macro_pins 0
foreach iterm $clock_iterms {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macro_pins
  }
}
if {[llength $clock_iterms] == 0 || $macro_pins == 0} {
  puts "clock network traced to [llength $clock_iterms] pins, $macro_pins of them macro clock pins"
  exit 1
}

# DATA PINS
set data_worst 0.0
set data_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $visited [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew > $data_worst} {
      set data_worst $slew
      set data_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}

set tag $::env(CHECK_MODE)_$::env(CHECK_CORNER)
puts "clock_tree_pins [llength $clock_iterms]"
puts "clock_tree_macro_pins $macro_pins"
puts [format "clock_slew_%s_ps %.1f" $tag $worst]
puts "clock_slew_limit_ps $limit"
puts "clock_slew_over_limit $over"
puts "worst clock pin $worst_pin"
puts [format "data_slew_%s_ps %.1f" $tag $data_worst]
puts "worst data pin $data_pin"
exit [expr {$over > 0}]
