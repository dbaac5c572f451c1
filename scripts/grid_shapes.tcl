source flow/settings.tcl

set layout_db [setting_from_env CHECK_DB $build_dir/final.odb]
set layout_def [setting_from_env CHECK_DEF ""]
set out [setting_from_env GRID_SHAPES $build_dir/checks/grid_shapes.tsv]

# READ
if {$layout_def ne ""} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $kit_macro_lefs {
    read_lef $lef
  }
  read_def $layout_def
} else {
  read_db $layout_db
}

# SHAPES
# One line for each wire, via and macro supply pin, in microns:
#   wire NET LAYER X0 Y0 X1 Y1
#   via NET BOTTOM TOP CUTS X0 Y0 X1 Y1   (the cut array's extent)
#   pin NET LAYER X0 Y0 X1 Y1
#   cell NET LAYER X0 Y0 X1 Y1              (a standard cell's own supply pin)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $out]
set channel [open $out w]
proc microns {args} {
  return [lmap value $args {format %.4f [expr {$value / $::dbu}]}]
}

set counts [dict create wire 0 via 0 pin 0 cell 0]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $channel [join [list wire $name [[$sbox getTechLayer] getName] \
          {*}[microns [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] "\t"]
        dict incr counts wire
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set cuts 0
      set extent {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "CUT"} {
          continue
        }
        incr cuts
        set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {$extent eq ""} {
          set extent $corners
        } else {
          lassign $extent x0 y0 x1 y1
          lassign $corners a0 b0 a1 b1
          set extent [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
      }
      puts $channel [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts \
        {*}[microns {*}$extent]] "\t"]
      dict incr counts via

      # The via's own metal joins its cuts, so current also runs along it.
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          puts $channel [join [list wire $name [[$box getTechLayer] getName] \
            {*}[microns [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]] "\t"]
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "pin" : "cell"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $channel [join [list $kind [$net getName] [$layer getName] \
        {*}[microns [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] "\t"]
      dict incr counts $kind
    }
  }
}
close $channel
puts "grid shapes of [expr {$layout_def ne "" ? $layout_def : $layout_db}]: [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] macro and [dict get $counts cell] cell supply pin shapes in $out"
if {[dict get $counts wire] == 0 || [dict get $counts via] == 0} {
  puts "FAIL shapes: no supply wires or vias"
  exit 1
}
