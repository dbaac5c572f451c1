source flow/settings.tcl

# Each group of SRAM clock pins has its window of advance over the mean
# register leaf (ns), from the settings of the layout's grade.

set layout_db [setting_from_env CHECK_DB $build_dir/cts.odb]
set layout_def [setting_from_env CHECK_DEF ""]
set corner [setting_from_env CHECK_CORNER slow]
set parasitics [setting_from_env CHECK_PARASITICS placement]
set sdc [setting_from_env CHECK_SDC $flow_sdc]

# READ
if {$layout_def ne ""} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $kit_macro_lefs {
    read_lef $lef
  }
  read_def $layout_def
  set source $layout_def
} else {
  read_db $layout_db
  set source $layout_db
}
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
read_sdc $sdc
source $kit_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -$parasitics
}

set failures 0
proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Midway between the early and the late arrival of a rising edge.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# REGISTER LEAVES
# Macros and clock gates are not leaves of the tree.
set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  set untimed 0
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macro_names} {
      continue
    }
    set gated 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      incr untimed
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  result leaves/$name [expr {$count > 0 && $untimed == 0}] \
    [format "%d register leaves, %d without an arrival, mean %.3f ns at %s" $count $untimed \
      [expr {$count ? $total / $count : 0.0}] $corner]
  if {$count} {
    dict set means $name [expr {$total / $count}]
  }
}

# SRAM CLOCK PINS
set pins 0
foreach name $macro_names {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set pin_name [get_full_name $pin]
    incr pins
    if {[llength $clocks] != 1} {
      result offset/$pin_name 0 "clocked by [llength $clocks] clocks"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set time [arrival $pin]
    if {$time eq "" || ![dict exists $means $clock]} {
      result offset/$pin_name 0 "no arrival of $clock"
      continue
    }
    set ahead [expr {[dict get $means $clock] - $time}]
    set group [sram_clock_group [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]]
    lassign $sram_advance($group) offset_min offset_aim offset_max
    result offset/$pin_name [expr {$ahead >= $offset_min && $ahead <= $offset_max}] \
      [format "%.3f ns, %.3f ns ahead of the mean leaf of %s (%s, %.2f to %.2f)" $time $ahead $clock $group \
        $offset_min $offset_max]
  }
}
result offset/pins [expr {$pins > 0}] "$pins SRAM clock pins on $corner"

puts "clock offsets of $source at $corner: $failures failed"
if {$failures} {
  exit 1
}
