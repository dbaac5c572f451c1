# SETUP GUARD BANDS
# An endpoint that meets its stage's band is expected to meet setup after
# extraction. Each stage lists the endpoints below its band, so that the
# routed and extracted block can be held against the global-route list.
# Every stage prices its wires with sign-off's corner factors, so the bands
# hold only what the estimate itself misses. Against OpenRCX at the slow
# corner, over the two layouts placed with the fitted wire values (runs/11),
# the 1,000 worst endpoints lost at most 0.76 ns from global route, 0.85 ns
# from the tree and 1.80 ns from placement. The global-route figure is one
# SRAM data input behind a weak gate whose routed net came out at 1.8 times
# its estimate, and the next loss was 0.33 ns. The largest losses from
# placement are at reset pins and clock-gate enables, whose paths the tree
# reshapes. The tree's band is also its repair margin.
set guard_band_place 1.80
set guard_band_cts 0.85
set guard_band_groute 0.80

# HOLD
# The SRAM inputs need up to 1.05 ns of hold, and global routing took up to
# 0.08 ns of the margin back, so every endpoint is repaired to 0.1 ns.
set hold_margin 0.10

# A configuration whose wire values give each corner its own copy of the
# extraction rules (use_estimate_rules) repairs hold on the fast corner's
# copy, then takes its own corner's copy back and repairs setup again.
# Otherwise hold is repaired as the session estimates it.
proc hold_on_fast_estimate {estimate hold_repair setup_repair} {
  if {[info procs use_estimate_rules] eq ""} {
    uplevel #0 $hold_repair
    return
  }
  use_estimate_rules fast
  estimate_parasitics -$estimate
  puts [format "hold: worst %.3f ns on the fast estimate before repair" [worst_hold_slack]]
  uplevel #0 $hold_repair
  puts [format "hold: worst %.3f ns on the fast estimate after repair" [worst_hold_slack]]
  use_estimate_rules $::rc_corner
  estimate_parasitics -$estimate
  uplevel #0 $setup_repair
  puts [format "hold: worst %.3f ns on the %s estimate after setup repair" [worst_hold_slack] $::rc_corner]
}

proc worst_hold_slack {} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# REPAIR TARGETS
# The tree stage repairs setup to its band, and so does global routing.
set repair_setup_cts $guard_band_cts
set repair_setup_groute $guard_band_groute
set repair_hold_groute $hold_margin

if {$grade_dir ne "" && [file exists $grade_dir/margins.tcl]} {
  source $grade_dir/margins.tcl
}

# Writes the worst setup slack and every endpoint whose setup slack is under
# the band, one line each, worst first.
proc report_guard_band {stage band file} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $band -sort_by_slack] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![info exists lowest($pin)] || $slack < $lowest($pin)} {
      set lowest($pin) $slack
    }
  }
  set rows {}
  foreach pin [array names lowest] {
    lappend rows [list $lowest($pin) $pin]
  }
  set rows [lsort -real -index 0 $rows]

  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
    lappend worst [get_property $path_end slack]
  }

  set report [open $file w]
  puts $report "stage $stage"
  puts $report [format "band %.3f" $band]
  puts $report [format "worst_setup_slack %.3f" [tcl::mathfunc::min {*}$worst]]
  puts $report "endpoints_under_band [llength $rows]"
  foreach row $rows {
    puts $report [format "%9.3f %s" {*}$row]
  }
  close $report
  return [llength $rows]
}
