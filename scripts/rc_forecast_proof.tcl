source flow/settings.tcl

set layout_db [setting_from_env CHECK_DB $build_dir/final.odb]
set rc_script [setting_from_env RC_SCRIPT flow/lp/rc.tcl]
set extracted [setting_from_env RC_SPEF ""]
set out_dir [setting_from_env PROOF_DIR $build_dir/checks/rc_forecast/proof]

# READ
read_db $layout_db
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
file mkdir $out_dir

# ROUTES HELD
set net_count 0
set detailed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr net_count
  if {[$net getWire] ne "NULL"} {
    incr detailed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
set handle [open $out_dir/routes.tsv w]
puts $handle "nets\tdetailed\tglobal"
puts $handle "$net_count\t$detailed\t$guided"
close $handle

# FORECAST AT THE NOMINAL AND SLOW FACTORS
set rc_corner typ
source $rc_script
estimate_parasitics -global_routing -spef_file $out_dir/forecast_typ.spef
set rc_corner slow
source $rc_script
estimate_parasitics -global_routing -spef_file $out_dir/forecast_slow.spef

# RULES SWITCHED OFF
# Per-layer values set after the rules end the router's use of them, so the
# same nominal values give the estimate without the rules.
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing -spef_file $out_dir/rules_off_typ.spef

# FORECAST WITH EXTRACTION LOADED
# The extracted parasitics are read ahead of the forecast, which must not
# take them up.
if {$extracted ne ""} {
  read_spef $extracted
  set rc_corner typ
  source $rc_script
  estimate_parasitics -global_routing -spef_file $out_dir/forecast_after_spef.spef
}
puts "rc forecast proof of $layout_db in $out_dir"
