set corners {ss}
source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Insertion and skew are read at the nominal slow corner, without the derates that the SDC adds for variation.
unset_timing_derate

# SINKS
# Every register clock pin of clk, gated or not, and every macro clock pin.
set sink_names {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  lappend sink_names [get_full_name $pin]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sink_names [$inst getName]/clk
  }
}
set sinks [get_pins [lsort -unique $sink_names]]

set latest 0.0
set earliest 1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]

# SPARE FLOPS
# A free one has its clock pin tied, so no clock reaches it and it is no sink. Free ones are counted apart; one that a
# fix put on a clock net is a sink like any other register.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      incr spare_flops
    }
  }
}

puts "clock_sinks [llength $sinks]"
if {$spare_flops} {
  puts "spare_flops $spare_flops"
}
puts [format "clock_insertion_ps %.1f" $latest]
puts [format "clock_skew_ps %.1f" $skew]
puts "latest $latest_pin, earliest $earliest_pin"
exit [expr {$latest > 350.0 || $skew > 80.0}]
