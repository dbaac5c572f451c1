source flow/settings.tcl

read_db $build_dir/[setting_from_env FINAL_FROM route].odb

# DATABASE AND NETLIST
# Written ahead of any extraction, which drops the router's patches. Fill
# and decap cells carry no logic and stay out of the netlist.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells] $build_dir/final.v

# ROUTER CHECK
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers 0
set handle [open $report_dir/final_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle

# TIMING
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $kit_rc
estimate_parasitics -global_routing

proc worst_slack {delay corner} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set timing_report $report_dir/final_timing.rpt
file delete $timing_report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "%-6s %9s %9s" corner setup hold]
foreach corner {slow fast} {
  puts $summary [format "%-6s %9.3f %9.3f" $corner [worst_slack max $corner] [worst_slack min $corner]]
}
puts $summary ""
puts $summary "Estimated from the global routes, with the flow's constraints (ns)."
puts $summary "router DRC markers $markers"
close $summary
report_tns -digits 3 >> $report_dir/final_summary.rpt
report_design_area >> $report_dir/final_summary.rpt
report_wire_length -detailed_route -summary >> $report_dir/final_summary.rpt
puts [exec cat $report_dir/final_summary.rpt]
