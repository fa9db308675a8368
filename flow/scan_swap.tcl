source $::env(FLOW_SETTINGS)
source flow/views.tcl
source flow/scan_twin.tcl
read_db $::env(FLOW_DIR)/1_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each plain flop becomes its scan twin with the same name and nets. Scan enable comes straight from the port and
# gets its buffer tree in repair, and scan inputs stay open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $::env(FLOW_DIR)/1_3_scan.odb
