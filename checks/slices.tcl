read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SITE TABLE
set table [open $::env(SLICE_TABLE)]
gets $table comment
gets $table header
if {![string match "#*" $comment] || $header ne "slice,register,x_um,y_um,orientation"} {
  puts "unexpected header in $::env(SLICE_TABLE): $header"
  exit 1
}
set sites {}
while {[gets $table line] >= 0} {
  lappend sites [split $line ,]
}
close $table
if {[llength $sites] == 0} {
  puts "no sites in $::env(SLICE_TABLE)"
  exit 1
}

# Synthesis appends the register's kind to its instance name (name$_DFF_P_), and the database escapes the
# brackets, so names are matched without either.
set register_inst {}
foreach inst [$block getInsts] {
  dict set register_inst [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
}

# OFFSETS
# Each register is measured from its site by its origin, the corner that the table gives.
set worst 0.0
set missing 0
set placed {}
foreach site $sites {
  lassign $site slice register x y orientation
  if {![dict exists $register_inst $register]} {
    puts "missing register $register"
    incr missing
    continue
  }
  set inst [dict get $register_inst $register]
  lassign [$inst getLocation] inst_x inst_y
  set inst_x [expr {$inst_x / double($dbu)}]
  set inst_y [expr {$inst_y / double($dbu)}]
  set offset [expr {hypot($inst_x - $x, $inst_y - $y)}]
  if {$offset > $worst} {
    set worst $offset
    set worst_register $register
  }
  lappend placed [list $slice $register $x $y $inst_x $inst_y]
}

# BIT ORDER
# Neighbours in the table keep their order along both axes.
set order_faults 0
foreach previous [lrange $placed 0 end-1] next [lrange $placed 1 end] {
  lassign $previous slice_a register_a site_xa site_ya xa ya
  lassign $next slice_b register_b site_xb site_yb xb yb
  if {$slice_a ne $slice_b} {
    continue
  }
  foreach site_delta [list [expr {$site_xb - $site_xa}] [expr {$site_yb - $site_ya}]] \
          delta [list [expr {$xb - $xa}] [expr {$yb - $ya}]] {
    if {abs($site_delta) > 1e-3 && $site_delta * $delta <= 0} {
      puts "order broken between $register_a and $register_b"
      incr order_faults
      break
    }
  }
}

# SPARE FLOPS
# They stand in no slice. Free ones (clock pin tied) are counted apart, and one that a fix uses is named.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      incr spare_flops
    } else {
      puts "spare flop in use, in no slice: [$inst getName]"
    }
  }
}

puts "slice_registers [llength $sites]"
if {$spare_flops} {
  puts "spare_flops $spare_flops"
}
puts "slice_missing $missing"
puts "slice_order_faults $order_faults"
puts [format "slice_max_offset_um %.3f" $worst]
if {$worst > 0} {
  puts "farthest $worst_register"
}
exit [expr {$missing > 0 || $order_faults > 0 || $worst > 1.0}]
