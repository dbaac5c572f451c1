# SETUP GUARD BANDS
# An endpoint that meets its stage's band is expected to meet setup after
# extraction. Each stage lists the endpoints below its band, so that the
# routed and extracted block can be held against the global-route list.
# Against OpenRCX on three routed versions of the block, endpoints lost at
# most 0.24 ns from global route and 0.35 ns from the tree. From placement,
# endpoints under 2 ns of slack lost at most 0.28 ns. Paths from ports and
# into clock gates lose up to 1.6 ns once the tree is in, but kept over
# 2.3 ns.
set guard_band_place 0.60
set guard_band_cts 0.40
set guard_band_groute 0.25

# HOLD
# The SRAM inputs need up to 1.05 ns of hold, and global routing took up to
# 0.08 ns of the margin back, so every endpoint is repaired to 0.1 ns.
set hold_margin 0.10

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
