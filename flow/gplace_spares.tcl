# SPARE CELLS
# Spare groups go where global placement put the logic, weighted toward the
# central column and the registers that a change to the interfaces would
# touch. Each group's flops join the tree and the scan chains like any other
# register, so a later change that uses them leaves both as they are.

# Group contents
set spare_group {}
set spare_flops 0
set line_number 0
set handle [open flow/lists/spare_cells.txt]
foreach line [split [read $handle] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\d+)\s+\S} $line -> cell count]} {
    error "flow/lists/spare_cells.txt:$line_number: expected a cell, a count and a reason"
  }
  if {$cell eq "FLOP"} {
    set spare_flops $count
  } else {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      error "flow/lists/spare_cells.txt:$line_number: no cell $cell"
    }
    lappend spare_group $cell $count
  }
}
close $handle

# Logic by tile
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set rows [expr {([$core dy] + $tile - 1) / $tile}]

set column_west [$core xMin]
set column_east [$core xMax]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $core_middle} {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
}

proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      return 1
    }
  }
  return 0
}

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  lassign [$inst getLocation] x y
  set column [expr {min(max(([$master getWidth] / 2 + $x - [$core xMin]) / $tile, 0), $columns - 1)}]
  set row [expr {min(max(($y - [$core yMin]) / $tile, 0), $rows - 1)}]
  set key "$column,$row"
  set weight 1.0
  set name [$inst getName]
  if {[lsearch -exact $scan_masters [$master getName]] >= 0} {
    set unit [lindex [split $name .] 0]
    if {$unit in $spare_register_units || [on_port $inst]} {
      set weight $spare_register_weight
    }
    dict incr tile_flops($key) [domain_of $inst]
  }
  if {$x >= $column_west && $x <= $column_east} {
    set weight [expr {$weight * $spare_column_weight}]
  }
  set tile_weight($key) [expr {[info exists tile_weight($key)] ? $tile_weight($key) + $weight : $weight}]
  set tile_x($key) [expr {[info exists tile_x($key)] ? $tile_x($key) + $x : $x}]
  set tile_y($key) [expr {[info exists tile_y($key)] ? $tile_y($key) + $y : $y}]
  dict incr tile_cells $key
}

# Share of groups, by largest remainder over the tile weights
set cells_per_group $spare_flops
foreach {cell count} $spare_group {
  incr cells_per_group $count
}
set group_count $spare_groups
set total_weight 0.0
foreach key [array names tile_weight] {
  set total_weight [expr {$total_weight + $tile_weight($key)}]
}
set shares {}
set given 0
foreach key [lsort [array names tile_weight]] {
  set exact [expr {$group_count * $tile_weight($key) / $total_weight}]
  set groups($key) [expr {int($exact)}]
  incr given $groups($key)
  lappend shares [list $key [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $group_count} {
    break
  }
  incr groups([lindex $entry 0])
  incr given
}

# Flop domains
# A group's flops take the domain with the most registers in its tile. The
# tiles with the most link and ring registers get a group of their domain,
# even where core registers outnumber them there.
foreach key [array names groups] {
  set tile_domain($key) core_clk
  set most 0
  if {[info exists tile_flops($key)]} {
    dict for {name count} $tile_flops($key) {
      if {$name in {core_clk link_clk ring_clk} && $count > $most} {
        set most $count
        set tile_domain($key) $name
      }
    }
  }
}
foreach wanted {link_clk ring_clk} {
  set ranked {}
  foreach key [array names tile_flops] {
    if {[dict exists $tile_flops($key) $wanted]} {
      lappend ranked [list $key [dict get $tile_flops($key) $wanted]]
    }
  }
  set have 0
  foreach key [array names groups] {
    if {$groups($key) > 0 && $tile_domain($key) eq $wanted} {
      incr have $groups($key)
    }
  }
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    if {$have >= $spare_domain_groups} {
      break
    }
    set key [lindex $entry 0]
    if {$tile_domain($key) eq $wanted && $groups($key) > 0} {
      continue
    }
    set tile_domain($key) $wanted
    if {$groups($key) == 0} {
      set groups($key) 1
    }
    incr have $groups($key)
  }
}

# Cells of one group
lassign $kit_tie_low tie_low_cell tie_low_pin
lassign $kit_tie_high tie_high_cell tie_high_pin
set tie_fanout 8
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_pitch [expr {round(8.0 * $dbu)}]

proc spare_place {inst anchor_x anchor_y index} {
  set x [expr {$anchor_x + ($index % 6 - 3) * $::spare_pitch}]
  set y [expr {$anchor_y + ($index / 6 - 2) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc spare_tie {group cell pin} {
  global block spare_tie_net spare_tie_load spare_index
  if {![info exists spare_tie_net($group,$cell)] || $spare_tie_load($group,$cell) >= $::tie_fanout} {
    set number [expr {[info exists spare_index($group,$cell)] ? $spare_index($group,$cell) + 1 : 0}]
    set spare_index($group,$cell) $number
    set kind [expr {$cell eq $::tie_low_cell ? "low" : "high"}]
    set name "spare_${group}_tie${kind}_$number"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [expr {$kind eq "low" ? $::tie_low_pin : $::tie_high_pin}]] connect $net
    $tie setDoNotTouch 1
    set spare_tie_net($group,$cell) $net
    set spare_tie_load($group,$cell) 0
    lappend ::spare_new $tie
  }
  $pin connect $spare_tie_net($group,$cell)
  incr spare_tie_load($group,$cell)
}

set spare_flop_master [[ord::get_db] findMaster $spare_flop]
set clock_of [dict create]
foreach port {core_clk link_clk ring_clk} {
  dict set clock_of $port [[$block findBTerm $port] getNet]
}

set report [open $report_dir/spare_cells.rpt w]
puts $report [format "%-10s %9s %9s %7s %s" group x_um y_um weight "flop domain"]
set group_number 0
foreach key [lsort -dictionary [array names groups]] {
  for {set copy 0} {$copy < $groups($key)} {incr copy} {
    set group [format "%02d" $group_number]
    incr group_number
    set anchor_x [expr {$tile_x($key) / [dict get $tile_cells $key] + $copy * 6 * $spare_pitch}]
    set anchor_y [expr {$tile_y($key) / [dict get $tile_cells $key]}]

    set spare_domain $tile_domain($key)

    set spare_new {}
    set index 0
    foreach {cell count} $spare_group {
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "spare_${group}_[string map {sg13g2_ {}} $cell]_$number"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            spare_tie $group $tie_low_cell $iterm
          }
        }
        $inst setDoNotTouch 1
        spare_place $inst $anchor_x $anchor_y $index
        incr index
      }
    }
    for {set number 0} {$number < $spare_flops} {incr number} {
      set inst [odb::dbInst_create $block $spare_flop_master "spare_${group}_flop_$number"]
      spare_tie $group $tie_low_cell [$inst findITerm D]
      spare_tie $group $tie_high_cell [$inst findITerm RESET_B]
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm CLK] connect [dict get $clock_of $spare_domain]
      spare_place $inst $anchor_x $anchor_y $index
      incr index
    }
    foreach inst $spare_new {
      spare_place $inst $anchor_x $anchor_y $index
      incr index
    }
    puts $report [format "%-10s %9.1f %9.1f %7.1f %s" $group [expr {$anchor_x / double($dbu)}] \
      [expr {$anchor_y / double($dbu)}] $tile_weight($key) $spare_domain]
  }
}
puts $report [format "%d groups of %d cells and their ties, %d spare cells beside %d placed cells" $group_number \
  $cells_per_group [expr {$group_number * $cells_per_group}] $logic_cells]
close $report
puts [exec cat $report_dir/spare_cells.rpt]
