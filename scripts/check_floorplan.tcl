set settings flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings

set layout_def $build_dir/gplace.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set layout_def $::env(CHECK_DEF)
}

# READ
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $layout_def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# SETTINGS
# The 115 MHz slot starts at the specification's 52%. An outline of another
# area states its own utilization and die-area goal.
set utilization_goal 52.0
set die_area_goal 4173355
if {[info exists outline_goals]} {
  set utilization_goal [dict get $outline_goals utilization]
  set die_area_goal [dict get $outline_goals die_area]
}
result settings/utilization [expr {abs(100 * $core_utilization - $utilization_goal) < 1e-6}] \
  "core_utilization $core_utilization ([expr {$utilization_goal / 100}])"
result settings/aspect [expr {abs($core_aspect - 1.4) < 1e-6}] "core_aspect $core_aspect (1.4)"
result settings/halo [expr {$macro_halo >= 40.0}] "macro_halo $macro_halo um (at least 40)"
result settings/chains [expr {$scan_chains == 8 && $scan_balance <= 0.05}] \
  "$scan_chains chains, balance [expr {100 * $scan_balance}]% (8 chains, at most 5%)"

set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_layers {}
foreach name [concat [lindex [split $routing_layers -] end] $pin_layers_hor $pin_layers_ver] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend high_layers $name
  }
}
result settings/layers [expr {[llength $high_layers] == 0}] \
  "signals on $routing_layers, pins on [join [concat $pin_layers_hor $pin_layers_ver] {, }], above Metal5: [llength $high_layers] [join $high_layers {, }]"

# OUTLINE
# Utilization is judged as the floorplan sized it: scan flops count at the
# area of the plain flops they replaced, and lockup latches not at all.
set plain_of {}
dict for {plain twin} $scan_twins {
  dict set plain_of $twin $plain
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $lockup_latch} {
    continue
  }
  if {[dict exists $plain_of $name]} {
    set master [[ord::get_db] findMaster [dict get $plain_of $name]]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result outline/utilization [expr {abs($utilization - $utilization_goal) <= 1.0}] \
  [format "%.2f%% of a %.1f x %.1f um core (%g +- 1)" $utilization $core_width $core_height $utilization_goal]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
result outline/die_area [expr {$die_area <= $die_area_goal}] [format "%.0f um2 (at most %d)" $die_area $die_area_goal]

set aspect [expr {$core_width / $core_height}]
result outline/aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "%.3f, east-west over north-south (1.4 +- 0.02)" $aspect]

# MACROS
set grid 1
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}
set wrong_orient {}
set off_grid {}
set outside {}
set loose {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend wrong_orient "$name [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid $name
  }
  set box [box_of [$inst getBBox]]
  if {![overlaps $box [box_of $core]] || [lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] ||
      [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
    lappend outside $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
}
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
      lappend clashes "[$a getName] and [$b getName]"
    }
  }
}
result macros/count [expr {[llength $macros] == 10}] "[llength $macros] macros (10)"
result macros/orientation [expr {[llength $wrong_orient] == 0}] "[llength $wrong_orient] not R0 or MX [join $wrong_orient {, }]"
result macros/grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the [microns $grid] um grid [join $off_grid {, }]"
result macros/inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core [join $outside {, }]"
result macros/overlap [expr {[llength $clashes] == 0}] "[llength $clashes] overlapping pairs [join $clashes {; }]"
result macros/fixed [expr {[llength $loose] == 0}] "[llength $loose] not fixed [join $loose {, }]"

# KEEP-OUTS
# The kit's SRAMs have their pins on the south edge, so the pin channel lies
# south of an R0 macro and north of an MX one. The other three sides keep a
# halo that is covered by hard blockages and holds no cell.
set halo [expr {round($macro_halo * $dbu)}]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_of [$blockage getBBox]]
  }
}
proc covered {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set uncovered {}
set intruders {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y1]
  } else {
    set keepout [list [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set kx0 [expr {max($kx0, [$core xMin])}]
  set ky0 [expr {max($ky0, [$core yMin])}]
  set kx1 [expr {min($kx1, [$core xMax])}]
  set ky1 [expr {min($ky1, [$core yMax])}]
  set step [expr {5 * $dbu}]
  set holes 0
  for {set x [expr {$kx0 + 1}]} {$x < $kx1} {incr x $step} {
    for {set y [expr {$ky0 + 1}]} {$y < $ky1} {incr y $step} {
      if {($x < $x0 || $x > $x1 || $y < $y0 || $y > $y1) && ![covered $x $y $hard]} {
        incr holes
      }
    }
  }
  if {$holes} {
    lappend uncovered "[$inst getName] ($holes points)"
  }
  foreach cell $cells {
    lassign [box_of [$cell getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      lappend intruders [$cell getName]
    }
  }
}
result keepouts/blockages [expr {[llength $uncovered] == 0}] "[llength $uncovered] macros with a $macro_halo um halo not covered by hard blockages [join $uncovered {, }]"
result keepouts/cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a halo [join [lrange $intruders 0 4] {, }]"

# PIN SIDES
proc side_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}
set sides {
  west  {pix_* rec_* ring_* core_clk core_rst_n scan_* test_mode}
  east  {m_axis_* link_clk link_rst_n}
  south {pt_in_*}
  north {pt_out_*}
}
set misplaced {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side (wanted [expr {$wanted eq {} ? {no side} : $wanted}])"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins $name
      }
    }
  }
}
result pins/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal ports without a pin [join [lrange $unplaced 0 4] {, }]"
result pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] on the wrong edge [join [lrange $misplaced 0 4] {; }]"
result pins/layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] above Metal5 [join [lrange $high_pins 0 4] {, }]"

set apart {}
set astray {}
set corridor [list [expr {round(($corridor_x - $corridor_width / 2.0) * $dbu)}] [expr {round(($corridor_x + $corridor_width / 2.0) * $dbu)}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_in_* $name]} {
    continue
  }
  set partner [$block findBTerm [string map {pt_in_ pt_out_} $name]]
  if {$partner eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$partner getBPins]] == 0} {
    lappend apart $name
    continue
  }
  set x_in [[$bterm getBBox] xCenter]
  set x_out [[$partner getBBox] xCenter]
  if {$x_in != $x_out} {
    lappend apart "$name at [microns $x_in] and [microns $x_out] um"
  }
  if {$x_in < [lindex $corridor 0] || $x_in > [lindex $corridor 1]} {
    lappend astray $name
  }
}
result pins/pass_through_x [expr {[llength $apart] == 0}] "[llength $apart] pass-through pairs not at one x [join [lrange $apart 0 3] {; }]"
result pins/corridor [expr {[llength $astray] == 0}] "[llength $astray] pass-through pins outside x = $corridor_x +- [expr {$corridor_width / 2}] um"

# SUPPLIES
set unfed {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unfed "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies/connected [expr {[llength $unfed] == 0}] "[llength $unfed] supply pins on no supply net [join [lrange $unfed 0 4] {, }]"

# SCAN CHAINS
# A chain is followed from scan_in through each flop's scan input, lockup
# latches and buffers included, to its scan_out port.
set twins [dict values $scan_twins]
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::twins && $pin eq "SCD"} {
      return [list flop $inst]
    }
    if {$master eq $::lockup_latch && $pin eq "D"} {
      return [list pass $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {*buf*} [[$inst getMaster] getName]]} {
      return [list pass $inst]
    }
  }
  return {}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q X}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set lengths {}
set broken {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set length 0
  set end ""
  set hops 0
  while {$net ne "NULL" && $hops < 100000} {
    incr hops
    lassign [next_stage $net] kind what
    if {$kind eq "flop"} {
      incr length
      set net [output_net $what]
    } elseif {$kind eq "pass"} {
      set net [output_net $what]
    } elseif {$kind eq "port"} {
      set end $what
      break
    } else {
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "scan_in\[$chain\] after $length flops"
  }
}
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $twins} {
    incr scan_flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan/chains [expr {[llength $broken] == 0}] "[llength $broken] of $scan_chains chains broken [join $broken {, }]"
result scan/flops [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on the chains"
result scan/balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "lengths [join $lengths { }] (longest within 5% of the shortest)"

puts "floorplan check of $layout_def: $failures failed"
if {$failures} {
  exit 1
}
