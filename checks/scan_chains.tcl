# Walks chain from scan_in[chain] to scan_out[chain] through scan flops (SI to QN), lockup latches (D to Q) and
# the buffers and inverters that repair put on the way, and returns the flop count and the inversions.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set steps 0
  while {[incr steps] < 100000} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] current inverted
      set pending [lrange $pending 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found [list port $bterm $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    if {[llength $found] != 1} {
      error "chain $chain: [llength $found] scan loads after [$net getName]"
    }
    lassign [lindex $found 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    switch $kind {
      port {
        return [list $flops [expr {$inversions % 2}]]
      }
      flop {
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
    }
  }
  error "chain $chain does not reach scan_out\[$chain\]"
}
