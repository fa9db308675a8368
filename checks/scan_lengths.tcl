source checks/scan_chains.tcl
read_db $::env(CHECK_DB)

# Lengths and inversions of the chains as stitched, for the shift simulation.
set arguments {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain [ord::get_db_block] $chain] flops inverted
  lappend arguments +chain${chain}_length=$flops +chain${chain}_invert=$inverted
}
set file [open $::env(CHAIN_FILE) w]
puts $file [join $arguments]
close $file
puts [join $arguments]

# Spare flops stay off the chains. Free ones (clock pin tied) are counted apart, and one that a fix put on a clock
# net is named, since it is a working register that no chain loads or reads.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      incr spare_flops
    } else {
      puts "non-scan register on [$clock getName]: [$inst getName]"
    }
  }
}
if {$spare_flops} {
  puts "spare_flops $spare_flops"
}
