source $::env(FLOW_SETTINGS)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set dbu [$block getDbUnitsPerMicron]

proc unique_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A signal and the copies that buffers and inverters make of it, as {net inverted} pairs.
proc signal_copies {net} {
  set copies [list [list $net 0]]
  set pending $copies
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set copy [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        set copy [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      lappend copies $copy
      lappend pending $copy
    }
  }
  return $copies
}

# The net that a port buffer repeats: back from the port through buffers.
proc port_source {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# SPARE CELLS
# Every cell named by the connections must be an unused spare: its inputs on its island's tie net and its output
# open.
set spares {}
foreach {name pin signal} $eco_connections {
  if {[lsearch $spares $name] < 0} {
    lappend spares $name
  }
}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "$name is no spare cell of the start database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_*_tie* [[[driver_of $net] getInst] getName]]} {
      error "spare $name is in use: [[$iterm getMTerm] getName] is on [$net getName]"
    }
    set tie_net $net
  }
}
puts "spare cells: [llength $spares], tie net [$tie_net getName]"

# TAPPED SIGNALS
# Each input of the parity register's cone is taken from a net that carries it already, near the island.
set register [$block findInst $eco_register]
set island [iterm_center [$register findITerm D]]

set valid [port_source out_tvalid]
set last [port_source out_tlast]

set run ""
set run_distance 1e18
set reset_reg [unique_inst {u_rst_sync.stage2$*}]
foreach copy [signal_copies [[$reset_reg findITerm QN] getNet]] {
  lassign $copy net inverted
  if {!$inverted} {
    continue
  }
  foreach iterm [$net getITerms] {
    set d [distance [iterm_center $iterm] $island]
    if {$d < $run_distance} {
      set run $net
      set run_distance $d
    }
  }
}

# The taken beat: the AND of the output valid and out_tready.
set ready_copies {}
foreach copy [signal_copies [[$block findBTerm out_tready] getNet]] {
  lassign $copy net inverted
  if {!$inverted} {
    lappend ready_copies [$net getName]
  }
}
set taken ""
foreach iterm [$valid getITerms] {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} {
    continue
  }
  foreach other {A B} {
    set other_net [[$inst findITerm $other] getNet]
    if {$other_net ne "NULL" && [lsearch $ready_copies [$other_net getName]] >= 0} {
      set taken [[$inst findITerm Y] getNet]
    }
  }
}
if {$taken eq "" || $run eq ""} {
  error "the taken beat or the core reset's run net was not found"
}

# The leaf of free-running clk: clock buffers only from the port, no gate between.
set leaf_sink ""
set leaf_distance 1e18
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master] && \
                ![string match spare_* [$inst getName]]} {
      set d [distance [iterm_center $iterm] [iterm_center [$register findITerm CLK]]]
      if {$d < $leaf_distance} {
        set leaf_sink $iterm
        set leaf_distance $d
      }
    }
  }
}
set clock [$leaf_sink getNet]

foreach signal {valid last run taken clock} {
  puts "tap $signal: [[set $signal] getName]"
}

# PORT BIT DRIVER
# Back from the port through buffers and inverters to the tie that holds the bit at 0. The pin that the tie feeds
# takes the new signal, which must have the polarity that the inverters on the way ask for.
set net [[$block findBTerm $eco_port] getNet]
set inversions 0
while {1} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    break
  }
  if {[string match INV* $master]} {
    incr inversions
  } elseif {![regexp {^(BUF|HB)} $master]} {
    error "$eco_port is driven through $master, not from a tie"
  }
  set port_pin [$inst findITerm A]
  set net [$port_pin getNet]
}
set port_tie_net $net
if {[string match *_n $eco_port_signal] != $inversions % 2} {
  error "$eco_port_signal does not have the polarity of $eco_port after $inversions inversions"
}
puts "port pin [[$port_pin getInst] getName]/[[$port_pin getMTerm] getName] on tie net [$port_tie_net getName]"

# STATE BEFORE
# Every signal pin of the used spares and the port bit's pin, with its net, for the change list.
set changed_pins [concat [lmap name $spares {$block findInst $name}] [list [$port_pin getInst]]]
set before {}
foreach inst $changed_pins {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$inst ne [$port_pin getInst] || $iterm eq $port_pin} {
      set net [$iterm getNet]
      dict set before "[$inst getName] [[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
}

# CONNECTIONS
# Used spares lose dont_touch. The tie net is opened only for the edit and keeps its mark.
foreach name $spares {
  [$block findInst $name] setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set taps {}
set new_nets {}
foreach {name pin signal} $eco_connections {
  set iterm [[$block findInst $name] findITerm $pin]
  if {[info exists $signal] && [lsearch {valid last run taken clock} $signal] >= 0} {
    set net [set $signal]
    dict lappend taps [$net getName] "$name/$pin"
  } else {
    set net [$block findNet eco2_$signal]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco2_$signal]
      lappend new_nets [$net getName]
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
$port_pin disconnect
$port_pin connect [$block findNet eco2_$eco_port_signal]
$tie_net setDoNotTouch 1

# WIRING OF CHANGED NETS
# The island's tie net has lost pins and is routed again whole. The port bit's old tie has lost its only load, so
# its wire goes and the tie is left open.
# Removed wiring must lie in the layers that the ECO may change.
set top_level [[[[ord::get_db] getTech] findLayer [lindex $eco_layers 1]] getRoutingLevel]
foreach net [list $tie_net $port_tie_net] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
      set name [$via getName]
    } else {
      set layer [$shape getTechLayer]
      set name [$layer getName]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      error "[$net getName] has wiring on $name, above [lindex $eco_layers 1], which the ECO must not change"
    }
    dict incr layers $name
  }
  puts "removed wiring of [$net getName]: $layers"
  odb::dbWire_destroy $wire
}

# TAP LIST
# Each tapped net keeps its wiring, and the routing step joins the new pins to it.
set tap_file [open $eco_dir/eco2_taps.txt w]
dict for {net_name pins} $taps {
  puts $tap_file "tap $net_name $pins"
}
foreach net_name $new_nets {
  puts $tap_file "new $net_name"
}
puts $tap_file "whole [$tie_net getName]"
puts $tap_file "open [$port_tie_net getName]"
close $tap_file

# CHANGE LIST
# One line a pin of a used spare or of the port bit's driver: the cell, its master and origin, the pin and its net
# before and after.
set changes [open $eco_dir/eco2_changes.csv w]
puts $changes "# Hayward-BRU ECO 2 change list, generated by flow/eco2.tcl from the compact derivative's layout; do not edit"
puts $changes "cell,master,x_um,y_um,pin,net_before,net_after"
dict for {key net_before} $before {
  lassign $key name pin
  set inst [$block findInst $name]
  set net [[$inst findITerm $pin] getNet]
  lassign [$inst getLocation] x y
  puts $changes [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $pin $net_before [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
close $changes

write_db $eco_dir/eco2_patched.odb
write_def $eco_dir/eco2_patched.def
