source flow/settings.tcl
source flow/margins.tcl

read_db $build_dir/cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use

# LAYERS
# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin access.
# Capacity is cut hardest on Metal2, which the pins crowd, and on Metal3,
# which carries the SRAM buses along their channels. The cuts that served
# other IHP blocks of this size (0.65 and 0.5) left 10 to 17 tracks of
# overflow at the channel mouths here. Cuts of 0.40 and 0.30 still left one
# track over at a few SRAM pin rows, where the macro edge takes half of a
# gcell's tracks. Detailed routing took under a minute with every setting.
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# The route is kept even with overflow, so that the report and the picture
# show where it lies, and the stage fails further down. The router writes a
# report only when there is overflow, so an old one is removed first.
set congestion_report $report_dir/groute_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

# INCREMENTAL REPAIR
proc worst_slack {delay} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
if {[info procs use_estimate_rules] ne ""} {
  use_estimate_rules fast
  estimate_parasitics -global_routing
  set hold_before [worst_slack min]
  use_estimate_rules $rc_corner
  estimate_parasitics -global_routing
}
puts [format "groute: worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]
if {$setup_before < $repair_setup_groute || $hold_before < 0.0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $repair_setup_groute
  hold_on_fast_estimate global_routing {repair_timing -hold -hold_margin $repair_hold_groute} \
    {repair_timing -setup -setup_margin $repair_setup_groute}
  detailed_placement
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# ANTENNAS
# Diodes go in against the LEF ratios less 30%, because later wire changes
# in detailed routing can add metal.
set diode [lindex $kit_diode 0]
repair_antennas $diode -ratio_margin 30
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/groute_antennas.rpt]
puts "groute: $antenna_nets nets over the antenna ratio after repair"
estimate_parasitics -global_routing

# OVERFLOW
# Each entry of the report is one gcell edge over its adjusted capacity.
set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow_edges
      incr overflow_tracks $tracks
    }
  }
  close $handle
}
puts "groute: overflow of $overflow_tracks tracks on $overflow_edges gcell edges"

# REPORTS
set timing_report $report_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set summary [open $report_dir/groute_summary.rpt w]
puts $summary [format "setup before repair %.3f ns, hold before repair %.3f ns" $setup_before $hold_before]
puts $summary [format "setup %.3f ns, hold %.3f ns" [worst_slack max] [worst_slack min]]
puts $summary "overflow $overflow_tracks tracks on $overflow_edges gcell edges"
puts $summary "antenna nets $antenna_nets"
close $summary
report_tns -digits 3 >> $report_dir/groute_summary.rpt
report_design_area >> $report_dir/groute_summary.rpt
report_wire_length -global_route -summary >> $report_dir/groute_summary.rpt
report_guard_band groute $guard_band_groute $report_dir/groute_band.rpt

# CONGESTION PICTURE
# KLayout draws the overfull gcells of the report over the macros of the
# DEF, so that no display is needed.
write_def $build_dir/groute.def
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
puts [exec klayout -zz -r flow/groute_congestion.py -rd layout_def=$build_dir/groute.def \
  -rd report=$congestion_report -rd kit=$kit_dir/kit.tcl \
  -rd out=$report_dir/groute_congestion.png -rd picture_width=$picture_width 2>@1]
if {$overflow_edges} {
  error "global route overflows by $overflow_tracks tracks, see $report_dir/groute_congestion.png"
}

# SAVE
write_guides $build_dir/groute.guide
write_db $build_dir/groute.odb
