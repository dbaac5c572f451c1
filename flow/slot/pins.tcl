proc place_slot_pins {reference} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # READ THE SLOT
  set channel [open $reference]
  set shapes [dict create]
  set supply {}
  set pin ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "" - order - strap {}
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
        if {[lindex $words 3] in {POWER GROUND}} {
          lappend supply $pin
        }
        dict set shapes $pin {}
      }
      shape {
        if {$pin eq "" || [llength $words] != 6} {
          close $channel
          error "$reference:$number: shape outside a pin"
        }
        dict lappend shapes $pin [lrange $words 1 end]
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
  if {![info exists units] || ![info exists die] || [dict size $shapes] == 0} {
    error "$reference: no units, die area or pins"
  }

  # SAME OUTLINE
  if {$units != [$block getDefUnits]} {
    error "slot pins: the reference is in $units units per micron, the block in [$block getDefUnits]"
  }
  set box [$block getDieArea]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$outline ne $die} {
    error "slot pins: die area $outline differs from $die in the reference"
  }

  # SAME PORTS
  # Supply pins are left to the grid, which makes them on its TopMetal1 straps.
  set ports {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $supply} {
      continue
    }
    lappend ports $name
    if {![dict exists $shapes $name]} {
      lappend unplaced $name
    }
  }
  set absent {}
  dict for {name pin_shapes} $shapes {
    if {$name ni $supply && [$block findBTerm $name] eq "NULL"} {
      lappend absent $name
    }
  }
  if {[llength $unplaced] || [llength $absent]} {
    error "slot pins: [llength $unplaced] ports not in the reference ([lrange $unplaced 0 4]),\
      [llength $absent] reference pins not in the design ([lrange $absent 0 4])"
  }

  # PLACE
  foreach name $ports {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "slot pins: no layer $layer_name for pin $name"
      }
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
  }
  puts "slot pins: [llength $ports] pins placed from $reference"
}
