source flow/settings.tcl

set layout_db [setting_from_env CHECK_DB $build_dir/groute.odb]
set parasitics [setting_from_env SLACK_PARASITICS global_routing]
set out [setting_from_env SLACK_OUT $build_dir/checks/slacks_groute.tsv]
set clocks [setting_from_env SLACK_CLOCKS propagated]

# READ
read_db $layout_db
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_sdc $flow_sdc
source $kit_rc

# Before the tree the clocks stay ideal, as in the flow's own stages.
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
} else {
  source flow/planned_clocks.tcl
  apply_planned_clocks $flow_sdc
}
foreach {edge factor} [list -early $derate_early -late $derate_late] {
  set_timing_derate $edge -cell_delay $factor
  set_timing_derate $edge -net_delay $factor
}

# PARASITICS
# global_routing or placement estimates, or a SPEF of the same layout.
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -$parasitics
}

# ENDPOINTS
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
file mkdir [file dirname $out]
set table [open $out w]
foreach path_end $ends {
  puts $table [format "%s\t%.4f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $table
puts "setup slack of [llength $ends] endpoints of $layout_db with $parasitics in $out"
if {[llength $ends] == 0} {
  puts "FAIL endpoints: none timed"
  exit 1
}
