source $::env(FLOW_SETTINGS)
set corners {ss ff}
source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set copy [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        set copy [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      lappend copies $copy
      lappend pending $copy
    }
  }
  return $copies
}

# The copy of the given polarity whose driver lies nearest the point, so that the new load adds the least wire.
proc nearest_copy {net inverted point} {
  set best ""
  set best_distance 1e18
  lassign $point x y
  foreach copy [signal_copies $net] {
    lassign $copy candidate polarity
    if {$polarity != $inverted} {
      continue
    }
    set driver [driver_of $candidate]
    if {$driver eq ""} {
      set bterm [lindex [$candidate getBTerms] 0]
      lassign [[$bterm getBBox] xMin] bx
      set by [[$bterm getBBox] yMin]
    } else {
      lassign [inst_center [$driver getInst]] bx by
    }
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] with inversion $inverted"
  }
  return $best
}

# RELEASE 1.0 OBJECTS
# The output registers of the output FIFO, the registers of the core reset and the halt's flush, the ready input
# and the tie that drives out_tdata[30] through its port buffer.
set valid_reg [unique_inst {u_blender.u_fifo.out_valid_q$*}]
set last_reg [unique_inst {u_blender.u_fifo.out_last_q$*}]
set reset_reg [unique_inst {u_rst_sync.stage2$*}]
set flush_reg [unique_inst {u_config.flush$*}]

set flag_port [$block findBTerm {out_tdata[30]}]
set port_buffer [[driver_of [$flag_port getNet]] getInst]
set tie_net [[$port_buffer findITerm A] getNet]
set tie [[driver_of $tie_net] getInst]
if {![string match TIELO* [[$tie getMaster] getName]]} {
  error "out_tdata\[30\] is not tied low in the start database"
}
puts "port buffer [$port_buffer getName], tie [$tie getName] on [$tie_net getName]"

# The new cells go between the two output registers.
lassign [inst_center $valid_reg] x0 y0
lassign [inst_center $last_reg] x1 y1
set target [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

# Every register output used is its QN, the complement of the stored bit. The reset register stores rst_n, so its
# QN is the active-high core reset.
set valid_n [nearest_copy [[$valid_reg findITerm QN] getNet] 0 $target]
set last_n [nearest_copy [[$last_reg findITerm QN] getNet] 0 $target]
set reset [nearest_copy [[$reset_reg findITerm QN] getNet] 0 $target]
set flush_n [nearest_copy [[$flush_reg findITerm QN] getNet] 0 $target]
set ready_n [nearest_copy [[$block findBTerm out_tready] getNet] 1 $target]

# The clock leaf and the scan enable of the nearer output register, and the chain link into it.
set leaf [[$last_reg findITerm CLK] getNet]
set scan_enable [[$last_reg findITerm SE] getNet]
set chain_in [[$last_reg findITerm SI] getNet]
foreach {name net} [list valid_n $valid_n last_n $last_n reset $reset flush_n $flush_n ready_n $ready_n \
                      leaf $leaf scan_enable $scan_enable chain_in $chain_in] {
  puts "$name [$net getName]"
}

# ECO CELLS
# start_q holds 1 on the beat that opens a tile. Next state: 1 on reset or flush, the taken beat's out_tlast on a
# taken beat, else unchanged. out_tdata[30] = start_q & out_tvalid, and out_tvalid = out_valid_q & !rst.
#   taken_now  = NOR2(valid_n, ready_n)            valid & ready
#   taken_not  = OR2(valid_n, ready_n)
#   next_plain = AOI22(taken_now, last_n, taken_not, start_n)
#   not_reset  = NOR2(reset, next_plain)
#   start_d    = NAND2(not_reset, flush_n)
#   flag_near  = NOR3(valid_n, reset, start_n)
#   flag       = BUF(flag_near), which drives the long wire east to the port buffer within the slew limit
# The new register is stitched into the chain just ahead of out_last_q, which makes that chain one flop longer.
set new_cells {}
proc add_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend ::new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

set start_reg [add_cell SDFHx1_ASAP7_75t_L {u_blender.u_fifo.start_q}]
set taken_now_gate [add_cell NOR2x1_ASAP7_75t_L eco1_taken_now_gate]
set taken_not_gate [add_cell OR2x2_ASAP7_75t_L eco1_taken_not_gate]
set next_gate [add_cell AOI22x1_ASAP7_75t_L eco1_next_plain_gate]
set reset_gate [add_cell NOR2x1_ASAP7_75t_L eco1_not_reset_gate]
set start_gate [add_cell NAND2x1_ASAP7_75t_L eco1_start_d_gate]
set flag_gate [add_cell NOR3x1_ASAP7_75t_L eco1_flag_near_gate]
set flag_buffer [add_cell BUFx4f_ASAP7_75t_L eco1_flag_gate]

set start_n [add_net eco1_start_n]
set taken_now [add_net eco1_taken_now]
set taken_not [add_net eco1_taken_not]
set next_plain [add_net eco1_next_plain]
set not_reset [add_net eco1_not_reset]
set start_d [add_net eco1_start_d]
set flag_near [add_net eco1_flag_near]
set flag [add_net eco1_flag]

foreach {cell pin net} [list \
    $taken_now_gate A $valid_n $taken_now_gate B $ready_n $taken_now_gate Y $taken_now \
    $taken_not_gate A $valid_n $taken_not_gate B $ready_n $taken_not_gate Y $taken_not \
    $next_gate A1 $taken_now $next_gate A2 $last_n $next_gate B1 $taken_not $next_gate B2 $start_n \
    $next_gate Y $next_plain \
    $reset_gate A $reset $reset_gate B $next_plain $reset_gate Y $not_reset \
    $start_gate A $not_reset $start_gate B $flush_n $start_gate Y $start_d \
    $start_reg D $start_d $start_reg CLK $leaf $start_reg SE $scan_enable $start_reg SI $chain_in \
    $start_reg QN $start_n \
    $flag_gate A $valid_n $flag_gate B $reset $flag_gate C $start_n $flag_gate Y $flag_near \
    $flag_buffer A $flag_near $flag_buffer Y $flag] {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$cell getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}
foreach cell $new_cells {
  foreach supply {VDD VSS} {
    [$cell findITerm $supply] connect [$block findNet $supply]
  }
}

# Rewired pins of release 1.0 cells: the port buffer leaves the tie, and out_last_q's scan input follows start_q.
set rewired [list [$port_buffer findITerm A] $flag [$last_reg findITerm SI] $start_n]
foreach {iterm net} $rewired {
  $iterm disconnect
  $iterm connect $net
}

# PLACEMENT
# Every release 1.0 cell is locked while new cells are legalised into free sites near their target, and gets its own
# status back afterwards, so nothing of release 1.0 moves.
proc place_new_cells {cells target} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  lassign $target x y
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  foreach cell $cells {
    puts "placed [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
  }
}

remove_fillers
place_new_cells $new_cells $target

# HOLD OF THE ECO'S ENDPOINTS
# Judged on the placement before any routing. An endpoint that the ECO made or rewired and that holds less than the
# flow's margin at either corner gets a hold buffer at its pin, placed beside it. Other endpoints are release 1.0's
# and are left alone.
estimate_parasitics -placement
set hold_margin 10
set hold_fixes {}
foreach {inst pin} [list $start_reg D $start_reg SI $last_reg SI] {
  set pin_name [$inst getName]/$pin
  set slack [get_property [get_pins $pin_name] slack_min]
  puts [format "eco endpoint %s hold %.1f ps" $pin_name $slack]
  if {$slack < $hold_margin} {
    set number [llength $hold_fixes]
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $hold_buffer_cell \
      -buffer_name eco1_hold${number}_gate -net_name eco1_hold${number}]]
    lappend hold_fixes $buffer
    lappend new_cells $buffer
    place_new_cells [list $buffer] [inst_center $inst]
  }
}
puts "hold buffers added by the ECO: [llength $hold_fixes]"
check_placement

# ROUTING
# Only the nets that the ECO made or whose pins changed lose their wires; the router joins them to what stands.
set touched {}
set touched_candidates [list $valid_n $last_n $reset $flush_n $ready_n $leaf $scan_enable $chain_in $tie_net $start_n \
                          $taken_now $taken_not $next_plain $not_reset $start_d $flag_near $flag]
foreach buffer $hold_fixes {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend touched_candidates [$iterm getNet]
    }
  }
}
foreach net $touched_candidates {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set_routing_layers -signal $signal_layers -clock M6-M7
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "nets rerouted by the ECO: [llength $touched]"
detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FILL AND SUPPLIES
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $eco_dir/eco1.odb
write_def $eco_dir/eco1.def

# TIMING OF THE ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through [get_pins eco1_flag_gate/Y] -format full_clock_expanded
  report_checks -path_delay max -corner $corner -to [get_pins u_blender.u_fifo.start_q/D]
  report_checks -path_delay min -corner $corner -to [get_pins u_blender.u_fifo.start_q/D]
  report_checks -path_delay min -corner $corner -to [get_pins u_blender.u_fifo.start_q/SI]
  report_checks -path_delay min -corner $corner -to [get_pins [$last_reg getName]/SI]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
  report_slews -corner $corner [get_pins [$port_buffer getName]/A]
}
