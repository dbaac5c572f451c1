# Before the tree, clocks are ideal and reach every pin at once. After it,
# port budgets count from the mean register leaf and clock gates see the
# clock ahead of their registers. With planned_clock_latency set, a session
# on ideal clocks times both as the tree will: each clock gets its planned
# latency, each gate's clock pin that latency less its planned advance, and
# the input budgets are read again to start from the planned latency.

proc planned_gate_advance {sinks} {
  set levels [expr {$sinks <= 1 ? 0 : int(ceil(log($sinks) / log($::planned_leaf_fanout)))}]
  expr {$::planned_gate_delay + $levels * $::planned_level_delay}
}

# An input delay given against a clock is read as that delay plus the
# clock's planned latency, with the latency counted in, so that paths which
# ignore clock latency still start from the planned leaf, as after the tree.
proc planned_input_delay {args} {
  set at [lsearch -exact $args -clock]
  set value [lindex $args end-1]
  if {$at >= 0 && [string is double -strict $value]} {
    set clock [lindex $args $at+1]
    if {[dict exists $::planned_clock_latency $clock]} {
      set args [lreplace $args end-1 end-1 [expr {$value + [dict get $::planned_clock_latency $clock]}]]
      set args [linsert $args 0 -network_latency_included]
    }
  }
  uplevel 1 [list ::planned::set_input_delay {*}$args]
}

proc apply_planned_clocks {sdc} {
  if {$::planned_clock_latency eq ""} {
    return
  }
  foreach {clock latency} $::planned_clock_latency {
    set_clock_latency $latency [get_clocks $clock]
  }

  # CLOCK GATES
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::kit_clock_gate} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    set output_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $::planned_clock_latency $clock]} {
      continue
    }
    # The gated registers keep the clock's latency.
    set latency [dict get $::planned_clock_latency $clock]
    set sinks [expr {[llength [$output_net getITerms]] - 1}]
    set_clock_latency [expr {$latency - [planned_gate_advance $sinks]}] $pin
    set_clock_latency $latency [get_pins [$inst getName]/GCLK]
    incr gates
  }

  # PORT BUDGETS
  namespace eval ::planned {}
  rename ::set_input_delay ::planned::set_input_delay
  proc ::set_input_delay {args} {
    uplevel 1 [list planned_input_delay {*}$args]
  }
  set status [catch {read_sdc $sdc} message]
  rename ::set_input_delay {}
  rename ::planned::set_input_delay ::set_input_delay
  if {$status} {
    error $message
  }
  puts "planned clocks: [dict keys $::planned_clock_latency] at [dict values $::planned_clock_latency] ns, $gates clock gates ahead of their registers"
}

proc remove_planned_clocks {sdc} {
  if {$::planned_clock_latency eq ""} {
    return
  }
  unset_clock_latency [all_clocks]
  foreach inst [get_cells -hierarchical -filter "ref_name == $::kit_clock_gate"] {
    unset_clock_latency [get_pins -of_objects $inst -filter "lib_pin_name == CLK || lib_pin_name == GCLK"]
  }
  read_sdc $sdc
}
