source flow/settings.tcl

read_db $build_dir/gplace.odb
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers
source flow/planned_clocks.tcl
apply_planned_clocks $flow_sdc

# OCV
foreach {edge factor} [list -early $derate_early -late $derate_late] {
  set_timing_derate $edge -cell_delay $factor
  set_timing_derate $edge -net_delay $factor
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGALIZE
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-12s %9s %9s %9s %8s" group period wns tns failing]
foreach clock [concat [get_clocks *] asynchronous] {
  if {$clock eq "asynchronous"} {
    set name $clock
    set period ""
  } else {
    set name [get_name $clock]
    set period [format %.3f [get_property $clock period]]
  }
  set ends [find_timing_paths -path_delay max -path_group $name \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts $summary [format "%-12s %9s %9.3f %9.3f %8d" $name $period $wns $tns [llength $ends]]
}
close $summary
report_worst_slack -max -digits 3 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/place_summary.rpt
report_tns -digits 3 >> $report_dir/place_summary.rpt

report_design_area > $report_dir/place_utilization.rpt
report_cell_usage >> $report_dir/place_utilization.rpt

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
