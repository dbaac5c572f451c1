# Places every signal pin in the order that a slot reference gives along each
# edge, at positions of this outline. Each group of pins (edge and name
# pattern) goes into a window along its edge: its pattern is kept and centred
# there if it fits, and otherwise spread evenly over it. Pins keep their layers
# and shapes. The pin placer would choose a new order within each bus.
proc place_ordered_pins {reference windows} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # READ THE REFERENCE
  set channel [open $reference]
  set shapes [dict create]
  set order [dict create]
  set pin ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "" - strap {}
      units {
        set units [lindex $words 1]
      }
      diearea {
        set die [lrange $words 1 end]
      }
      pin {
        if {[llength $words] != 6} {
          close $channel
          error "$reference:$number: unparsed pin line '$line'"
        }
        set pin [lindex $words 1]
        dict set shapes $pin {}
      }
      shape {
        if {$pin eq "" || [llength $words] != 6} {
          close $channel
          error "$reference:$number: shape outside a pin"
        }
        dict lappend shapes $pin [lrange $words 1 end]
      }
      order {
        if {[llength $words] != 3} {
          close $channel
          error "$reference:$number: unparsed order line '$line'"
        }
        dict lappend order [lindex $words 1] [lindex $words 2]
      }
      default {
        if {![string match "#*" [lindex $words 0]]} {
          close $channel
          error "$reference:$number: unparsed line '$line'"
        }
      }
    }
  }
  close $channel
  if {![info exists units] || ![info exists die] || [dict size $order] != 4} {
    error "$reference: no units, die area or order of all four edges"
  }
  if {$units != [$block getDefUnits]} {
    error "ordered pins: the reference is in $units units per micron, the block in [$block getDefUnits]"
  }
  lassign $die old_x0 old_y0 old_x1 old_y1
  set box [$block getDieArea]
  set new_x1 [$box xMax]
  set new_y1 [$box yMax]

  # SAME PORTS
  set ordered {}
  dict for {edge names} $order {
    lappend ordered {*}$names
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  foreach name $ordered {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "ordered pins: [llength $missing] ports and reference pins do not match ([lrange $missing 0 4])"
  }

  # GROUPS
  # Along-edge centre of each pin in the reference, in database units.
  set placed 0
  dict for {edge names} $order {
    set vertical [expr {$edge in {south north}}]
    set pitch [expr {round(($vertical ? 0.48 : 0.42) * $units)}]
    set groups [dict create]
    foreach name $names {
      set found ""
      foreach window $windows {
        lassign $window window_edge pattern
        if {$window_edge eq $edge && [string match $pattern $name]} {
          set found $window
          break
        }
      }
      if {$found eq ""} {
        error "ordered pins: no window for $name on the $edge edge"
      }
      dict lappend groups $found $name
    }

    dict for {window members} $groups {
      lassign $window window_edge pattern low high
      set low [expr {round($low * $units)}]
      set high [expr {round($high * $units)}]
      set centres {}
      set layers {}
      foreach name $members {
        lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
        lappend centres [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        lappend layers $layer
      }
      set first [lindex $centres 0]
      set last [lindex $centres end]

      # A group that lies in its window stays where it is, one that fits is
      # moved to the window's centre, and any other is spread over it.
      if {$first >= $low && $last <= $high} {
        set positions $centres
        set how "in place"
      } elseif {$last - $first <= $high - $low} {
        set shift [expr {(($low + $high) / 2 - ($first + $last) / 2) / $pitch * $pitch}]
        set positions [lmap centre $centres {expr {$centre + $shift}}]
        set how "kept"
      } else {
        # Packed as tight as the order allows, then the room left shared out
        # evenly, which only widens the gaps. Pins that share a place in the
        # reference (one on each layer) share one here too, so that ties fall
        # the same way in any reading of the order.
        set count [llength $members]
        set places {}
        for {set index 0} {$index < $count} {incr index} {
          if {$index > 0 && [lindex $centres $index] == [lindex $centres [expr {$index - 1}]]} {
            lset places end [concat [lindex $places end] $index]
          } else {
            lappend places $index
          }
        }
        set tight [lrepeat $count 0]
        set unit_of [lrepeat $count 0]
        set last_on [dict create]
        set track -1
        set unit 0
        foreach sharing $places {
          incr track
          foreach index $sharing {
            set layer [lindex $layers $index]
            if {[dict exists $last_on $layer]} {
              set track [expr {max($track, [dict get $last_on $layer] + 2)}]
            }
          }
          foreach index $sharing {
            lset tight $index $track
            lset unit_of $index $unit
            dict set last_on [lindex $layers $index] $track
          }
          incr unit
        }
        set unit [expr {$unit - 1}]
        set start [expr {int(ceil(double($low) / $pitch - 1e-9))}]
        set room [expr {int(floor(double($high) / $pitch + 1e-9)) - $start - [lindex $tight end]}]
        set positions {}
        for {set index 0} {$index < $count} {incr index} {
          set extra [expr {$unit > 0 && $room > 0 ? $room * [lindex $unit_of $index] / $unit : 0}]
          lappend positions [expr {($start + [lindex $tight $index] + $extra) * $pitch}]
        }
        set how "spread"
      }
      if {[lindex $positions 0] < $low || [lindex $positions end] > $high} {
        error "ordered pins: [llength $members] pins $pattern on the $edge edge do not fit\
          [format %.2f [expr {double($low) / $units}]] to [format %.2f [expr {double($high) / $units}]] um"
      }

      # PLACE
      foreach name $members centre $centres position $positions {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape [dict get $shapes $name] {
          lassign $shape layer_name x0 y0 x1 y1
          set along [expr {$position - $centre}]
          switch -- $edge {
            west {
              set y0 [expr {$y0 + $along}]
              set y1 [expr {$y1 + $along}]
            }
            east {
              set x0 [expr {$x0 - $old_x1 + $new_x1}]
              set x1 [expr {$x1 - $old_x1 + $new_x1}]
              set y0 [expr {$y0 + $along}]
              set y1 [expr {$y1 + $along}]
            }
            south {
              set x0 [expr {$x0 + $along}]
              set x1 [expr {$x1 + $along}]
            }
            north {
              set x0 [expr {$x0 + $along}]
              set x1 [expr {$x1 + $along}]
              set y0 [expr {$y0 - $old_y1 + $new_y1}]
              set y1 [expr {$y1 - $old_y1 + $new_y1}]
            }
          }
          odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus FIRM
        incr placed
      }
      puts [format "ordered pins: %d %s on the %s edge %s at %.2f to %.2f um" [llength $members] $pattern $edge $how \
        [expr {double([lindex $positions 0]) / $units}] [expr {double([lindex $positions end]) / $units}]]
    }
  }
  puts "ordered pins: $placed pins placed in the order of $reference"
}
