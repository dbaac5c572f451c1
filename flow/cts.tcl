source flow/settings.tcl
source flow/margins.tcl

read_db $build_dir/place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# PLACEMENT BAND
# Ideal clocks, as the placement left them.
source flow/planned_clocks.tcl
apply_planned_clocks $flow_sdc
report_guard_band place $guard_band_place $report_dir/place_band.rpt
remove_planned_clocks $flow_sdc

# SRAM CLOCK PINS OFF THE TREE
# The SRAM clock pins are hung on an earlier tap once the register tree
# stands, so they are left out of its balancing.
set block [ord::get_db_block]
set sram_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $kit_macros} {
        lappend sram_pins [list $iterm [get_name $clock]]
        lassign $sram_advance([sram_clock_group [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]) \
          offset_min($iterm) offset_aim($iterm) offset_max($iterm)
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# CLOCK TREES
# Leaves take at most 8 sinks, the kit's fanout limit, which also binds
# clock nets. The buffer spacing is a loose bound only: at 200 um the tree
# builder drew chains 30 levels deep with 3.9 ns of latency, against 1.8 ns
# unbounded. The smallest clock buffer is left out because its leaves reached
# 112 ps of slew and added 0.1 ns of latency.
set cts_max_skew $cts_skew_bound
set cts_buffer_distance 1000.0
set cts_buffers [lsearch -all -inline -not -exact $kit_clock_cells sg13g2_buf_2]
if {$cts_leaf_buffer ne "" && $cts_leaf_buffer ni $cts_buffers} {
  lappend cts_buffers $cts_leaf_buffer
}
# Only the root nets take the double-spaced rule. With half the levels on it
# the trunks that cross the line buffer channels overflowed the vertical
# tracks at the SRAM pin rows by one or two.
set cts_options {}
if {$cts_leaf_buffer ne ""} {
  lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
if {$cts_cluster_diameter ne ""} {
  lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {$cts_max_slew ne ""} {
  lappend cts_options -max_slew $cts_max_slew
}
clock_tree_synthesis \
  -apply_ndr root_only \
  -root_buf $kit_clock_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size 8 \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew \
  {*}$cts_options

# A clock of a few registers can be left as a bare net, which sign-off takes
# for a missing tree.
foreach clock [all_clocks] {
  set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $cts_buffers} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [get_name $clock]
    insert_buffer -net [$net getName] -buffer_cell $kit_clock_root_buffer \
      -buffer_name ${name}_root -net_name ${name}_root
    puts "cts: $name had no tree, root buffer added"
  }
}
estimate_parasitics -placement

# SRAM CLOCK TAPS
set sram_tap_cells(trunk) $kit_clock_root_buffer
set sram_tap_cells(pin) sg13g2_buf_8
set sram_clock_slew 0.15             ;# at the slow corner, about 0.1 ns typical
set dbu [$block getDbUnitsPerMicron]

proc mean_leaf_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_property $pin instance] ref_name] in $::kit_macros} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# A tap must lie on the clock's own tree, above every clock gate, and have
# room for two more loads under the fanout limit, since the SRAMs of a pair
# often share one. Taps of other SRAMs are left alone.
proc ungated_tree_net {net clock_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::cts_buffers} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc tap_candidates {clock} {
  set clock_net [[$::block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::cts_buffers || [string match sram_clock_tap* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {[llength [$net getITerms]] > 7 || ![ungated_tree_net $net $clock_net]} {
      continue
    }
    lassign [$input getAvgXY] found x y
    set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    lappend candidates [list $net $x $y $arrival]
  }
  return $candidates
}

# A strong buffer beside the tap drives the long wire, so that the tree net
# only gains a short stub. Where that wire would blunt the edge at the SRAM,
# a second buffer beside its clock pin sharpens it again.
proc hang_sram_pin {iterm tap} {
  lassign $tap net x y kind
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found pin_x pin_y
  $iterm connect $net
  set name sram_clock_tap
  insert_buffer -buffer_cell $::sram_tap_cells(trunk) -load_pins $pin \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name $name -net_name $name
  if {$kind eq "pair"} {
    insert_buffer -buffer_cell $::sram_tap_cells(pin) -load_pins $pin \
      -location [list [expr {$pin_x / double($::dbu)}] [expr {$pin_y / double($::dbu)}]] \
      -buffer_name $name -net_name $name
  }
}

proc unhang_sram_pin {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {[string match sram_clock_tap* [$net getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
}

proc sram_offsets {} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set mean([get_name $clock]) [mean_leaf_latency [get_name $clock]]
  }
  set rows {}
  foreach entry $::sram_pins {
    lassign $entry iterm clock
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend rows [list $pin $clock $arrival $mean($clock) [expr {$mean($clock) - $arrival}] $iterm]
  }
  return $rows
}

# Each SRAM pin is tried on the few taps whose arrival, with about 0.3 ns
# for the tap buffers, comes nearest the aim, with one tap buffer and with
# two. It stays on the try whose measured offset comes nearest the aim and
# whose clock edge is sharp enough. Each 100 um to the tap counts as 20 ps in
# the ranking.
proc place_sram_pin {iterm clock {trials 0}} {
  if {$trials == 0} {
    set trials $::sram_tap_trials
  }
  set aim [expr {[mean_leaf_latency $clock] - $::offset_aim($iterm)}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach candidate [tap_candidates $clock] {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    lappend ranked [list [expr {abs($arrival + 0.3 - $aim) + 0.0002 * $distance}] [list $net $x $y]]
  }
  if {![llength $ranked]} {
    error "no clock tap for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  # A try more than 30 ps inside the window wins over one nearer the aim
  # but close to an edge, because later taps still move the mean a little.
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    foreach kind {single pair} {
      set tap [concat [lindex $entry 1] $kind]
      hang_sram_pin $iterm $tap
      foreach row [sram_offsets] {
        if {[lindex $row 5] eq $iterm} {
          set offset [lindex $row 4]
          set error [expr {abs($offset - $::offset_aim($iterm))}]
          if {$offset < $::offset_min($iterm) + 0.03 || $offset > $::offset_max($iterm) - 0.03} {
            set error [expr {$error + 1.0}]
          }
        }
      }
      set slew [get_property $pin slew_max_rise]
      unhang_sram_pin $iterm
      if {$slew <= $::sram_clock_slew && $error < $best_error} {
        set best_error $error
        set best_tap $tap
      }
    }
  }
  hang_sram_pin $iterm $best_tap
}

foreach entry $sram_pins {
  place_sram_pin {*}$entry
}

# Later taps load the nets of earlier ones, and legalizing moves the tap
# buffers, so a pin that ends outside the window after legalizing is placed
# again, for up to three rounds, each trying more taps.
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  set moved 0
  foreach row [sram_offsets] {
    lassign $row pin clock arrival mean offset iterm
    if {$offset < $offset_min($iterm) || $offset > $offset_max($iterm)} {
      unhang_sram_pin $iterm
      place_sram_pin $iterm $clock [expr {$sram_tap_trials * ($round + 2)}]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
detailed_placement
foreach row [sram_offsets] {
  puts [format "cts: %s hung %.3f ns ahead of the leaves" [lindex $row 0] [lindex $row 4]]
}

# The SRAM clock wires take the tree's double-spaced rule from the net they
# were cut from. Where they cross an SRAM pin row that rule overflowed the
# vertical tracks, and these single-sink wires need no shield, so they route
# at the default rule.
foreach net [$block getNets] {
  if {[string match sram_clock_tap* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# TREE FROZEN
# Repair may reshape a tree that was built under a skew limit, which would
# move the SRAM offsets measured above. Every cell that drives a clock net
# is kept as built.
foreach entry $sram_pins {
  [[lindex $entry 0] getNet] setSigType CLOCK
}
set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "cts: $tree_cells clock network cells kept as built"

# RESET SYNCHRONIZER INPUTS
# In scan shift a reset port's budget counts from the mean register leaf, so
# its removal at a synchronizer on a late leaf rests on the wire from the
# port. A delay cell beside the synchronizer sets that margin by design.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
foreach {port pattern} $reset_sync_inputs {
  set stages 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm RESET_B]
      dict lappend nets [[$iterm getNet] getName] $iterm
      incr stages
    }
  }
  if {!$stages} {
    error "no synchronizer $pattern for $port"
  }
  # One cell for each net that reaches the stages, beside its loads.
  set index 0
  dict for {net iterms} $nets {
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lappend pins [get_pins [escaped [[$iterm getInst] getName]]/RESET_B]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
    }
    insert_buffer -buffer_cell $reset_sync_delay_cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${port}_sync_delay_$index -net_name ${port}_sync_delay_$index
    if {$reset_sync_keep} {
      set delay_net [[lindex $iterms 0] getNet]
      foreach iterm [$delay_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set delay_cell [$iterm getInst]
        }
      }
      if {[[$delay_cell getMaster] getName] ne $reset_sync_delay_cell} {
        error "no $reset_sync_delay_cell drives the synchronizer stages of $port"
      }
      $delay_cell setDoNotTouch 1
      [[$delay_cell findITerm A] getNet] setDoNotTouch 1
      $delay_net setDoNotTouch 1
    }
    incr index
  }
  puts "cts: $port reaches $stages synchronizer stages through $index $reset_sync_delay_cell"
}
if {[llength $reset_sync_inputs]} {
  detailed_placement
}

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $repair_setup_cts
hold_on_fast_estimate placement {repair_timing -hold -hold_margin $hold_margin} \
  {repair_timing -setup -setup_margin $repair_setup_cts}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORTS
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $::kit_clock_gate} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set clock_report [open $report_dir/cts_clocks.rpt w]
puts $clock_report [format "%-10s %7s %7s %7s %7s %7s %7s %7s" \
  clock leaves min max mean spread gated free]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set gated {}
  set free {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_property $pin instance] ref_name] in $::kit_macros} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {[behind_gate [[$block findITerm [get_full_name $pin]] getNet]]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gated_mean [expr {[llength $gated] ? [tcl::mathop::+ {*}$gated] / [llength $gated] : 0.0}]
  set free_mean [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0.0}]
  puts $clock_report [format "%-10s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $gated_mean $free_mean]
}
puts $clock_report ""
puts $clock_report "Latest arrival at register clock pins, slow corner, with derates (ns). Gated and free are the"
puts $clock_report "mean arrivals behind clock gates and straight from the tree."
puts $clock_report ""

set sram_failed 0
puts $clock_report [format "%-44s %-9s %8s %8s %8s" "SRAM clock pin" clock arrival leaves offset]
foreach row [sram_offsets] {
  lassign $row pin clock arrival mean offset iterm
  set verdict ""
  if {$offset < $offset_min($iterm) || $offset > $offset_max($iterm)} {
    set verdict "outside $offset_min($iterm) to $offset_max($iterm)"
    incr sram_failed
  }
  puts $clock_report [format "%-44s %-9s %8.3f %8.3f %8.3f %s" $pin $clock $arrival $mean $offset $verdict]
}
close $clock_report
report_clock_skew -digits 3 >> $report_dir/cts_clocks.rpt
report_clock_latency -digits 3 >> $report_dir/cts_clocks.rpt
report_cts -out_file $report_dir/cts_tree.rpt

# TIMING REPORTS
set timing_report $report_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3 > $report_dir/cts_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/cts_summary.rpt
report_tns -digits 3 >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
report_guard_band cts $guard_band_cts $report_dir/cts_band.rpt

if {$sram_failed} {
  error "$sram_failed SRAM clock pins outside the offset window, see $report_dir/cts_clocks.rpt"
}

# SAVE
write_db $build_dir/cts.odb
