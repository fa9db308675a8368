read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# SPARES BY ISLAND
# The island spoiled is the one nearest the core's centre, so that the cells around it lose their island. The last
# island is passed over, because the check finds a missing island by the gap in the numbers.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
    dict lappend spares $island $inst
  }
}
if {[dict size $spares] < 2} {
  error "$::env(GOOD_DB) has [dict size $spares] spare islands"
}
set last [tcl::mathfunc::max {*}[dict keys $spares]]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best 1e18
dict for {island insts} $spares {
  if {$island == $last} continue
  lassign [[lindex $insts 0] getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set target $island
  }
}

# Marks are cleared first, because a net under dont_touch refuses to lose or gain a pin.
[$block findNet spare_${target}_tie] setDoNotTouch 0
foreach inst [dict get $spares $target] {
  $inst setDoNotTouch 0
}

# BAD CASES
# Each prints the fault line that the check must give.
switch $::env(BAD_CASE) {
  island {
    foreach inst [dict get $spares $target] {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy [$block findNet spare_${target}_tie]
    puts "expect island $target is missing"
  }
  aoi22 {
    set inst [$block findInst spare_${target}_aoi22_1]
    if {$inst eq "NULL"} {
      error "island $target has no spare_${target}_aoi22_1"
    }
    set master [[$inst getMaster] getName]
    set held 0
    foreach other [dict get $spares $target] {
      if {[[$other getMaster] getName] eq $master} {
        incr held
      }
    }
    odb::dbInst_destroy $inst
    puts "expect island $target holds [expr {$held - 1}] $master of $held"
  }
  output {
    set inst [$block findInst spare_${target}_nand2_1]
    if {$inst eq "NULL"} {
      error "island $target has no spare_${target}_nand2_1"
    }
    [$inst findITerm Y] connect [odb::dbNet_create $block spare_${target}_used]
    puts "expect spare_${target}_nand2_1/Y is connected to spare_${target}_used"
  }
  default {
    error "unknown bad case $::env(BAD_CASE)"
  }
}

write_db $::env(BAD_DB)
