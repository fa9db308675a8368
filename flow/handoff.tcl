set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set corners [expr {$view in {ss tt ff} ? $view : "tt"}]
source flow/corners.tcl
read_db $::env(VIEW_DB)
set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1

# LIBERTY AND CLOCK INSERTION
# Each corner's view is written in a session of its own with that corner alone loaded, because with several loaded
# every view takes the slow corner's clock-to-output. The SDC has no set_driving_cell lines here, since the model
# would count the clock port's driver into every arc.
if {$view in {ss tt ff}} {
  read_sdc $view_dir/model.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_timing_model -corner $view -library_name hayward_bru_$view $view_dir/hayward_bru_$view.lib

  # The insertion delay that the top level balances against: the clock's arrival at every register and macro clock
  # pin of each clock, at this corner, without the derates that the SDC adds for variation.
  unset_timing_derate
  set table [open $view_dir/clock_$view.tsv w]
  puts $table "clock\tsinks\tmean_ps\tmin_ps\tmax_ps"
  foreach clock {clk ring_clk} {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"]
    if {$clock eq "clk"} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lappend pins [get_pins [$inst getName]/clk]
        }
      }
    }
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {[llength $pins] == 0} {
      error "no sinks of $clock"
    }
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f" $clock [llength $pins] [expr {$sum / [llength $pins]}] $low $high]
  }
  close $table
  exit
}

# SHIFT-MODE CONSTRAINTS
if {$view eq "shift"} {
  read_sdc $::env(FLOW_SDC_SHIFT)
  write_sdc $view_dir/hayward_bru_shift.sdc
  exit
}

# ABSTRACT, NETLIST, FUNCTIONAL CONSTRAINTS, PARASITICS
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
write_sdc $view_dir/hayward_bru_func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/hayward_bru.spef
