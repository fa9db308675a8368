source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/2_1_global.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The output pin's driver of a net, or an empty string.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers, inverters and clock gates.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [clock_port [[$inst findITerm CLK] getNet]] $x $y]
}

# CHAIN ORDER
# Horizontal bands of equal flop count, one a chain, walked east and west in turn. A chain's ring_clk flops are
# gathered where its first one lies, between clk flops, so that every scan port meets a clk flop and a chain
# changes clock at most twice, each time through a lockup latch.
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set band [lsort -integer -index 2 [lrange $flops $first $last]]
  if {$chain % 2} {
    set band [lreverse $band]
  }
  set ring {}
  set core {}
  set split -1
  foreach flop $band {
    if {[lindex $flop 1] eq "ring_clk"} {
      if {$split < 0} {
        set split [llength $core]
      }
      lappend ring $flop
    } else {
      lappend core $flop
    }
  }
  set split [expr {min(max($split, 1), [llength $core] - 1)}]
  set order [concat [lrange $core 0 $split-1] $ring [lrange $core $split end]]

  # A synchroniser's first stage must feed nothing but its second stage and the next flop of its own clock, so it
  # may not stand just before a change of clock, where a lockup latch follows: it trades places with the nearest
  # flop of the same clock before it that is no first stage.
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    set here [lindex $order $i]
    if {[lindex $here 1] eq [lindex $order $i+1 1] || ![regexp {\.stage1(\\?\[|\$|$)} [[lindex $here 0] getName]]} {
      continue
    }
    set j [expr {$i - 1}]
    while {$j >= 0 && [lindex $order $j 1] eq [lindex $here 1] &&
           [regexp {\.stage1(\\?\[|\$|$)} [[lindex $order $j 0] getName]]} {
      incr j -1
    }
    if {$j < 0 || [lindex $order $j 1] ne [lindex $here 1]} {
      error "no flop to trade places with [[lindex $here 0] getName] before a change of clock"
    }
    set other [lindex $order $j]
    set order [lreplace $order $j $j $here]
    set order [lreplace $order $i $i $other]
    puts "[[lindex $here 0] getName] moved off a change of clock in chain $chain"
  }

  # A chain must not end on a synchroniser's first stage, whose output the crossing check follows.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {\.stage1(\\?\[|\$|$)} [[lindex $order $end 0] getName]]} {
    incr end -1
  }
  set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
  lappend chains $order
}

# The net on an output pin, made if the pin has none.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# STITCHING
set latch_master [$db findMaster $lockup_latch]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous ""
  foreach flop $order {
    lassign $flop inst clock x y
    if {$previous ne "" && [lindex $previous 1] ne $clock} {
      # Lockup latch, open while the launching clock is low, so the capturing flop sees a held bit.
      lassign $previous launch
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[incr lockups($chain)]]
      $latch setLocation [expr {([lindex $previous 2] + $x) / 2}] [expr {([lindex $previous 3] + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [output_net [$latch findITerm Q] [$latch getName]_q]
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] [$inst getName]_scan_qn]
    set previous $flop
  }

  # The scan output is tied low until now, through a buffer of its own at the port: that buffer's input takes the
  # chain instead. The tie net may have been buffered for its fanout and may feed other loads, which keep it.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [driver $port_net]
  if {$port_driver eq "" || [llength [$port_net getITerms]] != 1 ||
      ![regexp {^(BUF|INV)} [[[$port_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer of its own"
  }
  set load [[$port_driver getInst] findITerm A]
  $load disconnect
  $load connect $net
  lappend lengths [llength $order]
}

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths flops, spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
if {$longest > 1.05 * $shortest} {
  error "scan chains differ by more than 5%"
}

write_db $::env(FLOW_DIR)/2_2_stitch.odb
