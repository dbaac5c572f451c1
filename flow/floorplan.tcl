source flow/settings.tcl

# READ
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_verilog $netlist
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# OUTLINE
# The core keeps the size of the first synthesis. The utilization of this
# netlist before scan is reported against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

lassign $core_size core_width core_height
if {abs($core_width / $core_height - $core_aspect) > 0.01} {
  error "core $core_width x $core_height is not $core_aspect to 1"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: utilization %.1f%% of the fixed core" [expr {100 * $utilization}]]
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_tracks

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Channel edges are kept on the row grid, so the channel rows are whole.
set channels {}
set halos {}
set mouths {}

lassign [master_size $lb_master] lb_width lb_height
set lb_banks [macros_of $lb_master]
if {[llength $lb_banks] != 6} {
  error "expected 6 instances of $lb_master, found [llength $lb_banks]"
}
set lb_channel_rows [snap_up $lb_channel $row_height]
set lb_gap_rows [snap_up $lb_pair_gap $row_height]
proc bank_of {banks plane parity} {
  foreach inst $banks {
    if {[string match "*${plane}*${parity}*" [string tolower [$inst getName]]]} {
      return $inst
    }
  }
  error "no $parity bank of plane $plane among [llength $banks] line buffer macros"
}

# Each column of pairs hangs from the core's top edge or stands on its bottom
# edge. A column away from the west edge has a halo and a mouth on both sides.
set lb_bottom $core_y1
set west_pins_top $core_y1
foreach column $lb_columns {
  lassign $column column_x column_planes column_from
  set lb_x0 [expr {$core_x0 + [snap_down $column_x $site_width]}]
  set lb_x1 [expr {$lb_x0 + $lb_width}]
  set at_west_edge [expr {$lb_x0 <= $core_x0}]
  set halo_x0 [expr {$at_west_edge ? $core_x0 : $lb_x0 - $macro_halo}]
  set pair_top $core_y1
  set pair_bottom $core_y0
  foreach plane $column_planes {
    set even [bank_of $lb_banks $plane even]
    set odd [bank_of $lb_banks $plane odd]
    if {$column_from eq "top"} {
      set even_y [expr {$core_y0 + [snap_down [expr {$pair_top - $lb_height - $core_y0}] $row_height]}]
      set channel_y0 [expr {$even_y - $lb_channel_rows}]
      set odd_y [expr {$channel_y0 - $lb_height}]
      set pair_top [expr {$odd_y - $lb_gap_rows}]
    } else {
      set odd_y [expr {$core_y0 + [snap_up [expr {$pair_bottom - $core_y0}] $row_height]}]
      set channel_y0 [expr {$core_y0 + [snap_up [expr {$odd_y + $lb_height - $core_y0}] $row_height]}]
      set even_y [expr {$channel_y0 + $lb_channel_rows}]
      set pair_bottom [expr {$even_y + $lb_height + $lb_gap_rows}]
    }
    place_at $even $lb_x0 $even_y R0
    place_at $odd $lb_x0 $odd_y MX
    dict set channels $plane [list $channel_y0 $even_y]
    lappend halos [list $halo_x0 $even_y [expr {$lb_x1 + $macro_halo}] [expr {$even_y + $lb_height + $macro_halo}]]
    lappend halos [list $halo_x0 [expr {$odd_y - $macro_halo}] [expr {$lb_x1 + $macro_halo}] $channel_y0]
    lappend mouths [list $lb_x1 $channel_y0 [expr {$lb_x1 + $mouth_depth}] $even_y]
    if {$at_west_edge} {
      set lb_bottom [expr {min($lb_bottom, $odd_y)}]
    } else {
      lappend mouths [list [expr {$lb_x0 - $mouth_depth}] $channel_y0 $lb_x0 $even_y]
      set west_pins_top [expr {min($west_pins_top, $channel_y0)}]
    }
  }
}
set west_pins_top [expr {min($west_pins_top, $lb_bottom) - $west_pins_clearance}]
puts [format "line buffers: %d columns, lowest west bank at y %.2f, west pins below y %.2f" [llength $lb_columns] $lb_bottom $west_pins_top]

lassign [master_size $fifo_master] fifo_width fifo_height
set fifo_rams [macros_of $fifo_master]
if {[llength $fifo_rams] != 4} {
  error "expected 4 instances of $fifo_master, found [llength $fifo_rams]"
}
set fifo_channel_rows [snap_up $fifo_channel $row_height]
set fifo_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $fifo_east_gap - $fifo_width - $core_x0}] $site_width]}]
set fifo_stack [expr {4 * $fifo_height + 2 * $fifo_channel_rows + $fifo_pair_gap}]
set pair_top [expr {($core_y0 + $core_y1 + $fifo_stack) / 2.0}]
set fifo_gap {}
foreach {upper lower} $fifo_rams {
  set upper_y [expr {$core_y0 + [snap_down [expr {$pair_top - $fifo_height - $core_y0}] $row_height]}]
  set channel_y0 [expr {$upper_y - $fifo_channel_rows}]
  set lower_y [expr {$channel_y0 - $fifo_height}]
  place_at $upper $fifo_x $upper_y R0
  place_at $lower $fifo_x $lower_y MX
  dict set channels [$upper getName] [list $channel_y0 $upper_y]
  lappend halos [list [expr {$fifo_x - $macro_halo}] $upper_y $core_x1 [expr {$upper_y + $fifo_height + $macro_halo}]]
  lappend halos [list [expr {$fifo_x - $macro_halo}] [expr {$lower_y - $macro_halo}] $core_x1 $channel_y0]
  lappend mouths [list [expr {$fifo_x - $mouth_depth}] $channel_y0 [expr {$fifo_x + $fifo_mouth_inside}] $upper_y]
  lappend fifo_gap $upper_y $lower_y
  set pair_top [expr {$lower_y - $fifo_pair_gap}]
}
# stream output between the pairs: from the lower pair's top to the upper pair's bottom
set stream_y0 [expr {[lindex $fifo_gap 2] + $fifo_height}]
set stream_y1 [lindex $fifo_gap 1]

# CORRIDOR
set corridor_x0 [expr {$corridor_x - $corridor_width / 2.0}]
set corridor_x1 [expr {$corridor_x + $corridor_width / 2.0}]
foreach inst [concat $lb_banks $fifo_rams] {
  set box [$inst getBBox]
  if {[$box xMax] > [um $corridor_x0] && [$box xMin] < [um $corridor_x1]} {
    error "[$inst getName] lies in the pass-through corridor"
  }
}

# BLOCKAGES
proc clip_to_core {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
    [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}
foreach box $halos {
  lassign [clip_to_core $box] x0 y0 x1 y1
  odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}
# Channel mouths get soft blockages so that the read registers stay inside
# and the buses keep room to leave.
foreach box $mouths {
  lassign [clip_to_core $box] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

cut_rows -row_min_width 20

# SCAN FLOPS
# Flops become their scan twins here, before the grid is built, and keep their
# names. The data input of the chain is joined after global placement.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops replaced"

# PASS-THROUGH STAGES
# Stage 1 is held a quarter of the height from the south edge and stage 2 a
# quarter from the north edge, so the three legs of the bus are about equal.
proc flops_on_ports {pattern pin} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}
set through_stages [list \
  pass_through_in [flops_on_ports pt_in_* D] [expr {$core_y0 + $core_height / 4.0}] \
  pass_through_out [flops_on_ports pt_out_* Q] [expr {$core_y1 - $core_height / 4.0}]]
foreach {name members centre} $through_stages {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $corridor_x0] [um [expr {$centre - $through_region_height / 2.0}]] \
    [um $corridor_x1] [um [expr {$centre + $through_region_height / 2.0}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "$name: [llength $members] flops at y = [format %.1f $centre] um"
}

# PLACEMENT REGIONS
# Each entry of placement_regions keeps the named cells inside a box, other
# cells free to enter it: {name pattern {x0 y0 x1 y1}} in um.
foreach {name pattern box} $placement_regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "placement region $name: no cell matches $pattern"
  }
  puts "$name: $members cells in $box"
}

read_sdc $flow_sdc

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
proc edge_range {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# A grade that drops into a shipped slot takes every pin from the slot's
# reference; otherwise the pins are placed from the netlist.
if {$slot_pins ne ""} {
  source flow/slot/pins.tcl
  place_slot_pins $slot_pins
} elseif {$slot_pin_order ne ""} {
  # Another outline keeps the slot's order along every edge, with each group
  # in the window that the pin constraints below give it.
  source flow/floorplan_pins.tcl
  set windows {}
  foreach plane $lb_planes {
    lassign [dict get $channels $plane] y0 y1
    lappend windows [list west pix_${plane}_* [expr {$y0 + 2}] [expr {$y1 - 2}]]
  }
  lappend windows [list west * [expr {$core_y0 + 10}] $west_pins_top]
  lappend windows [list east * [expr {$stream_y0 + 5}] [expr {$stream_y1 - 5}]]
  lappend windows [list south * $corridor_x0 $corridor_x1]
  lappend windows [list north * $corridor_x0 $corridor_x1]
  place_ordered_pins $slot_pin_order $windows
} else {
  foreach plane $lb_planes {
    lassign [dict get $channels $plane] y0 y1
    set_io_pin_constraint -pin_names [port_names pix_${plane}_*] -region left:[edge_range [expr {$y0 + 2}] [expr {$y1 - 2}]]
  }
  set west_south [port_names {rec_* ring_* core_clk core_rst_n ring_clk ring_rst_n scan_* test_mode}]
  set_io_pin_constraint -pin_names $west_south -region left:[edge_range [expr {$core_y0 + 10}] $west_pins_top]
  set_io_pin_constraint -pin_names [port_names {m_axis_* link_clk link_rst_n}] -region right:[edge_range [expr {$stream_y0 + 5}] [expr {$stream_y1 - 5}]]

  # Pass-through pins are placed bit by bit at the same x on both edges, so that
  # stacked taps abut. Bits alternate between Metal2 and Metal4.
  set through_in pt_in_valid
  for {set bit 0} {$bit < [llength [get_ports pt_in_data*]]} {incr bit} {
    lappend through_in "pt_in_data\[$bit\]"
  }
  set through_width [expr {[llength $through_in] * $site_width}]
  set through_x0 [snap_down [expr {$corridor_x - $through_width / 2.0}] $site_width]
  set index 0
  foreach in_port $through_in {
    set out_port [string map {pt_in pt_out} $in_port]
    set x [expr {$through_x0 + $index * $site_width}]
    set layer [lindex $pin_layers_ver [expr {$index % 2}]]
    place_pin -pin_name $in_port -layer $layer -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $out_port -layer $layer -location [list $x $die_y1] -force_to_die_boundary
    incr index
  }

  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks -corner_avoidance 20
}

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
