set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set corners [expr {$view in {ss tt ff} ? $view : "tt"}]
source flow/corners.tcl
read_db $::env(FLOW_DIR)/6_final.odb
set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1

# LIBERTY
# Each corner's view is written in a session of its own with that corner alone loaded, because with several loaded
# every view takes the slow corner's clock-to-output. The SDC has no set_driving_cell lines here, since the model
# would count the clock port's driver into every arc.
if {$view in {ss tt ff}} {
  read_sdc $view_dir/model.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_timing_model -corner $view -library_name hayward_bru_$view $view_dir/hayward_bru_$view.lib
  exit
}

# ABSTRACT, NETLIST, CONSTRAINTS, PARASITICS
read_sdc $::env(FLOW_SDC_FUNC)
write_abstract_lef -bloat_occupied_layers $view_dir/hayward_bru.lef
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/hayward_bru.v
write_sdc $view_dir/hayward_bru.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/hayward_bru.spef
