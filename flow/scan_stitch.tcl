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

# CLOCK BRANCHES
# A flop's branch is the first clock gate met on the way back to the clock port, or else its clock's free branch.
proc clock_branch {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [[driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return "free [[lindex [$net getBTerms] 0] getName]"
}

# Spare flops stay out of the chains.
set flops {}
set branch {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $inst [clock_port $clock_net] $x $y]
  dict set branch [$inst getName] [clock_branch $clock_net]
}

# Items {name clock x y} in serpentine order: stripes walked east and west in turn, about sqrt(3A/n) tall for n items
# over an area A, which keeps the steps short. Of the four ways through, the one that starts nearest x y is taken.
proc walk {items x y} {
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set south [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                  ([tcl::mathfunc::max {*}$ys] - $south)}]
  set height [expr {max(1.0, sqrt(3.0 * $area / [llength $items]))}]
  set best {}
  set best_distance 1e18
  foreach westward {0 1} {
    set keyed {}
    foreach item $items {
      set stripe [expr {int(([lindex $item 3] - $south) / $height)}]
      set along [expr {($stripe + $westward) % 2 ? -[lindex $item 2] : [lindex $item 2]}]
      lappend keyed [list $stripe $along $item]
    }
    set walked [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    foreach candidate [list $walked [lreverse $walked]] {
      set distance [expr {abs([lindex $candidate 0 2] - $x) + abs([lindex $candidate 0 3] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# CHAIN ORDER
if {![info exists scan_order]} {
  set scan_order band
}
if {$scan_order eq "band"} {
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
    lappend chains $order
  }
} elseif {$scan_order eq "branch"} {
  # Each gated branch, and each clock's free branch, is walked whole, so that a link joins two flops whose clocks
  # arrive together wherever it can. The branches follow a serpentine of their centroids from scan_in[0], with the
  # ring_clk branches gathered between clk branches, and each branch's flops follow a serpentine of their own from
  # the end nearest the last flop.
  set groups {}
  foreach flop $flops {
    dict lappend groups [dict get $branch [[lindex $flop 0] getName]] $flop
  }
  set centroids {}
  dict for {name group} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      set sum_x [expr {$sum_x + [lindex $flop 2]}]
      set sum_y [expr {$sum_y + [lindex $flop 3]}]
    }
    set count [llength $group]
    lappend centroids [list $name [lindex $group 0 1] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set path [walk $centroids $x $y]

  set ring {}
  set core {}
  set split -1
  foreach place $path {
    if {[lindex $place 1] eq "ring_clk"} {
      if {$split < 0} {
        set split [llength $core]
      }
      lappend ring $place
    } else {
      lappend core $place
    }
  }
  set first_split [expr {min(max($split, 1), [llength $core] - 1)}]

  # The ring_clk branches go where the serpentine first meets one of them. No cut may fall among their flops, so
  # where no cuts keep the spread there they move to the nearest boundary between clk branches at which cuts do.
  set candidates {}
  for {set boundary 1} {$boundary < [llength $core]} {incr boundary} {
    lappend candidates [list [expr {abs($boundary - $first_split)}] $boundary]
  }
  set start_x $x
  set start_y $y
  foreach candidate [lsort -integer -index 0 $candidates] {
    set split [lindex $candidate 1]
    set path [concat [lrange $core 0 $split-1] $ring [lrange $core $split end]]
    array unset branch_start
    array unset cost
    array unset from
    set x $start_x
    set y $start_y
    set order {}
    foreach place $path {
      set branch_start([llength $order]) 1
      lappend order {*}[walk [dict get $groups [lindex $place 0]] $x $y]
      set x [lindex $order end 2]
      set y [lindex $order end 3]
    }

    # CHAIN CUTS
    # Every length from length_min to length_max keeps the chains within scan_cut_spread of each other, 5% unless the
    # settings ask for less. Of the cuts that keep to them and put no ring_clk flop at a scan port, those with the most
    # cuts between branches are taken, and of these the ones with the least sum of squared deviations from equal
    # lengths. A cut inside a branch costs more than any such sum.
    set total [llength $order]
    set spread [expr {[info exists scan_cut_spread] ? $scan_cut_spread : 0.05}]
    set length_min [expr {int(ceil(double($total) / $scan_chain_count / (1.0 + $spread / 2)))}]
    set length_max [expr {int(floor($length_min * (1.0 + $spread)))}]
    set inside_branch [expr {$scan_chain_count * ($scan_chain_count * $length_max) ** 2}]
    set cost(0,0) 0
    set reached {0}
    for {set chain 1} {$chain <= $scan_chain_count} {incr chain} {
      set rest [expr {$scan_chain_count - $chain}]
      set next {}
      foreach start $reached {
        for {set length $length_min} {$length <= $length_max} {incr length} {
          set cut [expr {$start + $length}]
          if {$total - $cut < $rest * $length_min || $total - $cut > $rest * $length_max} continue
          set spent [expr {$cost([expr {$chain - 1}],$start) + ($length * $scan_chain_count - $total) ** 2}]
          if {$rest > 0} {
            if {[lindex $order $cut-1 1] eq "ring_clk" || [lindex $order $cut 1] eq "ring_clk"} continue
            if {![info exists branch_start($cut)]} {
              incr spent $inside_branch
            }
          }
          if {![info exists cost($chain,$cut)]} {
            lappend next $cut
          } elseif {$spent >= $cost($chain,$cut)} {
            continue
          }
          set cost($chain,$cut) $spent
          set from($chain,$cut) $start
        }
      }
      set reached $next
    }
    if {[info exists cost($scan_chain_count,$total)]} break
  }
  if {![info exists cost($scan_chain_count,$total)]} {
    error "no cuts of $total flops into $scan_chain_count chains keep them within [expr {100 * $spread}]%"
  }
  if {$split != $first_split} {
    puts "ring_clk branches moved from branch boundary $first_split to $split"
  }

  set chains {}
  set cut $total
  set between 0
  for {set chain $scan_chain_count} {$chain > 0} {incr chain -1} {
    set start $from($chain,$cut)
    set chains [linsert $chains 0 [lrange $order $start $cut-1]]
    if {$start > 0 && [info exists branch_start($start)]} {
      incr between
    }
    set cut $start
  }
  puts "clock branches: [llength $path], $between of [expr {$scan_chain_count - 1}] chain cuts between two of them"
} else {
  error "scan_order is $scan_order, neither band nor branch"
}

# SYNCHRONISER FIRST STAGES
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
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
  if {[lindex $order 0 1] eq "ring_clk" || [lindex $order end 1] eq "ring_clk"} {
    error "chain $chain has a ring_clk flop at a scan port"
  }
  lset chains $chain $order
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

# LINKS BETWEEN BRANCHES
set crossings {}
foreach order $chains {
  set count 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[dict get $branch [[lindex $order $i-1 0] getName]] ne [dict get $branch [[lindex $order $i 0] getName]]} {
      incr count
    }
  }
  lappend crossings $count
}
puts "links between clock branches: [tcl::mathop::+ {*}$crossings], by chain $crossings"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths flops, spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
if {$longest > 1.05 * $shortest} {
  error "scan chains differ by more than 5%"
}

write_db $::env(FLOW_DIR)/2_2_stitch.odb
