source flow/settings.tcl

# A metal-only change on the routed base layout. Every new gate and flop of
# the change list is a spare cell of the base, found by query and joined by
# connections alone: no cell is added, moved, resized or removed. The nets
# that the change touches are routed again and the final stage takes over.
set base_dir [setting_from_env ECO_BASE_DIR build/dpc]
set change_list [setting_from_env ECO_CHANGE eco/high_water/change.txt]
set change_name [file tail [file dirname $change_list]]

read_db $base_dir/route.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE LIST
set entries {}
set line_number 0
set handle [open $change_list]
foreach line [split [read $handle] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate -
    flop {
      if {[llength $words] < 3} {
        error "$change_list:$line_number: expected a name and a cell or clock"
      }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $word -> pin source]} {
          error "$change_list:$line_number: $word is not PIN=SOURCE"
        }
        lappend pins $pin $source
      }
      lappend entries [list [lindex $words 0] [lindex $words 1] [lindex $words 2] $pins $line_number]
    }
    pin {
      if {[llength $words] != 3} {
        error "$change_list:$line_number: expected a register pin and a source"
      }
      lappend entries [list pin [lindex $words 1] {} [lindex $words 2] $line_number]
    }
    default {
      error "$change_list:$line_number: unknown entry [lindex $words 0]"
    }
  }
}
close $handle

# QUERIES ON THE BASE
# A register keeps its source name, with the mapped cell's suffix after '$'.
# The database keeps the brackets of a bus bit escaped.
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc register_pin {text} {
  if {![regexp {^(.+)/([^/]+)$} $text -> name pin]} {
    error "$text is not REGISTER/PIN"
  }
  set iterm [[register $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$text: no such pin"
  }
  return $iterm
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Base nets are resolved before anything is changed.
proc base_net {source} {
  switch -glob -- $source {
    q:* {
      set net [[[register [string range $source 2 end]] findITerm Q] getNet]
    }
    net:* {
      set net [[register_pin [string range $source 4 end]] getNet]
    }
    in:* {
      set bterm [$::block findBTerm [string range $source 3 end]]
      if {$bterm eq "NULL"} {
        error "$source: no such port"
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1} {
        error "$source: the port has [llength $loads] loads, not one input buffer"
      }
      set net [[output_of [[lindex $loads 0] getInst]] getNet]
    }
    default {
      return {}
    }
  }
  if {$net eq "NULL"} {
    error "$source: no net"
  }
  return $net
}

# Where a base net sits: its driving cell, else its loads. A port's buffer
# stands at the edge, so an input is placed by its loads.
proc net_place {net {by_loads 0}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && !$by_loads} {
      set points [list [[$iterm getInst] getLocation]]
      break
    }
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  return $points
}

# SPARE CELLS
# A spare is free while every input sits on one of its group's tie nets.
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match "spare_*_tie*" [$net getName]]}]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return {}
}

set free {}
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]] || [string match "spare_*_tie*" [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {CLK SCD SCE} [[$iterm getMTerm] getName]] < 0
        && ![is_tie_net [$iterm getNet]]} {
      set is_free 0
    }
  }
  if {!$is_free} {
    continue
  }
  if {$master eq $spare_flop} {
    set kind "flop:[clock_port $inst]"
  } else {
    set kind $master
  }
  dict lappend free $kind $inst
}
puts "eco: free spares [join [lmap {kind list} $free {format "%s %d" $kind [llength $list]}] {, }]"

# TARGETS
# Each new cell aims at the mean place of the base cells that it joins. One
# that joins only new cells aims at the mean of their aims.
set names {}
foreach entry $entries {
  lassign $entry kind name cell pins
  if {$kind eq "pin"} {
    continue
  }
  if {[dict exists $names $name]} {
    error "$name is defined twice"
  }
  dict set names $name $entry
}
foreach entry $entries {
  lassign $entry kind name cell pins
  if {$kind eq "pin"} {
    set source $pins
    if {![dict exists $names $source]} {
      error "pin $name: $source is not a gate or flop of the change"
    }
    lappend anchors($source) [[[register_pin $name] getInst] getLocation]
    continue
  }
  foreach {pin source} $pins {
    set net [base_net $source]
    if {$net ne ""} {
      set resolved($name,$pin) $net
      lappend anchors($name) {*}[net_place $net [string match in:* $source]]
    } elseif {[dict exists $names $source]} {
      lappend neighbours($name) $source
      lappend neighbours($source) $name
    } else {
      error "$name: source $source is neither a base net nor a gate of the change"
    }
  }
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

foreach name [dict keys $names] {
  if {[info exists anchors($name)]} {
    set aim($name) [mean $anchors($name)]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name [dict keys $names] {
    if {[info exists anchors($name)] || ![info exists neighbours($name)]} {
      continue
    }
    set points {}
    foreach other $neighbours($name) {
      if {[info exists aim($other)]} {
        lappend points $aim($other)
      }
    }
    if {[llength $points]} {
      set aim($name) [mean $points]
    }
  }
}

# CHOICE OF SPARES
# Cells with base anchors choose first, nearest spare of their kind.
set order {}
foreach name [dict keys $names] {
  if {![info exists aim($name)]} {
    error "$name joins nothing that has a place"
  }
  set weight [expr {[info exists anchors($name)] ? [llength $anchors($name)] : 0}]
  lappend order [list $name $weight]
}
set report [open $report_dir/eco_$change_name.rpt w]
puts $report [format "%-14s %-16s %-28s %9s %9s %8s" change cell spare x_um y_um from_um]
foreach item [lsort -integer -decreasing -index 1 $order] {
  set name [lindex $item 0]
  lassign [dict get $names $name] kind _ cell
  set wanted [expr {$kind eq "flop" ? "flop:$cell" : $cell}]
  if {![dict exists $free $wanted] || [llength [dict get $free $wanted]] == 0} {
    error "$name: no free spare $wanted left"
  }
  lassign $aim($name) aim_x aim_y
  set best {}
  set best_distance {}
  foreach inst [dict get $free $wanted] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set list [dict get $free $wanted]
  dict set free $wanted [lreplace $list [lsearch -exact $list $best] [lsearch -exact $list $best]]
  set spare($name) $best
  lassign [$best getLocation] x y
  puts $report [format "%-14s %-16s %-28s %9.1f %9.1f %8.1f" $name $wanted [$best getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# FANOUT
# A base net may not pass the Liberty's fanout limit of 8 with its new loads.
# Where it would, a spare buffer beside the net's driver takes the new loads
# and enough of the net's scan inputs, else reset pins, to bring the net back
# to the limit. Both kinds of pin carry the same value through a buffer.
set max_fanout 8
set added [dict create]
foreach name [dict keys $names] {
  lassign [dict get $names $name] kind _ cell pins
  foreach {pin source} $pins {
    if {[info exists resolved($name,$pin)]} {
      dict lappend added [$resolved($name,$pin) getName] [list $name $pin]
    }
  }
}
foreach entry $entries {
  lassign $entry kind name cell source
  if {$kind eq "pin"} {
    lappend leaving([[[register_pin $name] getNet] getName]) $name
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set splits [dict create]
dict for {net_name new_loads} $added {
  set net [$block findNet $net_name]
  set leaves [expr {[info exists leaving($net_name)] ? [llength $leaving($net_name)] : 0}]
  set loads [expr {[load_count $net] - $leaves}]
  if {$loads + [llength $new_loads] <= $max_fanout} {
    continue
  }
  set moved {}
  foreach wanted {SCD RESET_B} {
    foreach iterm [$net getITerms] {
      if {[llength $moved] >= $loads + 1 - $max_fanout} {
        break
      }
      if {[[$iterm getMTerm] getName] eq $wanted && ![string match "spare_*" [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
  }
  if {[llength $moved] < $loads + 1 - $max_fanout} {
    error "$net_name: $loads loads and [llength $new_loads] new, and too few scan or reset pins to move behind a buffer"
  }
  if {[llength $moved] + [llength $new_loads] > $max_fanout} {
    error "$net_name: [llength $new_loads] new loads are more than one buffer may drive"
  }
  set driver [net_place $net]
  lassign [mean $driver] aim_x aim_y
  set best {}
  foreach inst [dict get $free sg13g2_buf_4] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$net_name: no free spare sg13g2_buf_4 left"
  }
  set list [dict get $free sg13g2_buf_4]
  dict set free sg13g2_buf_4 [lreplace $list [lsearch -exact $list $best] [lsearch -exact $list $best]]
  dict set splits $net_name [list $best $moved]
  lassign [$best getLocation] x y
  puts $report [format "%-14s %-16s %-28s %9.1f %9.1f %8.1f" "split" sg13g2_buf_4 [$best getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
  puts $report [format "  %s: %d loads, %d new, %d moved behind the buffer" $net_name $loads \
    [llength $new_loads] [llength $moved]]
}

# CONNECTIONS
# The router's incremental mode records what is changed from here on.
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Spares are kept from repair in the base. They take their new connections
# with that lifted and keep it afterwards.
foreach name [dict keys $names] {
  $spare($name) setDoNotTouch 0
}

# Split nets: the buffer hangs on the base net and drives the moved pins.
set split_net [dict create]
dict for {net_name split} $splits {
  lassign $split buffer moved
  set base [$block findNet $net_name]
  $buffer setDoNotTouch 0
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $base
    }
  }
  set out_net [odb::dbNet_create $block "eco_${change_name}_split_[dict size $split_net]"]
  [output_of $buffer] connect $out_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out_net
  }
  $buffer setDoNotTouch 1
  dict set split_net $net_name $out_net
  touch $base
  touch $out_net
}

# Output nets first: a flop keeps its scan net, a gate gets a new net.
foreach name [dict keys $names] {
  set out [output_of $spare($name)]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_${change_name}_$name"]
    $out connect $net
  }
  set net_of($name) $net
  touch $net
}

foreach name [dict keys $names] {
  lassign [dict get $names $name] kind _ cell pins
  set inst $spare($name)
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "$name: [[$inst getMaster] getName] has no input $pin"
    }
    if {[info exists resolved($name,$pin)]} {
      set net $resolved($name,$pin)
      if {[dict exists $split_net [$net getName]]} {
        set net [dict get $split_net [$net getName]]
      }
    } else {
      set net $net_of($source)
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  # Inputs that the change leaves open keep their tie.
}

foreach entry $entries {
  lassign $entry kind name cell source
  if {$kind ne "pin"} {
    continue
  }
  set iterm [register_pin $name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net_of($source)
}

foreach name [dict keys $names] {
  $spare($name) setDoNotTouch 1
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $names]] spare cells joined, [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
set markers 0
set handle [open $report_dir/eco_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
puts "eco: $markers DRC markers left by the router"
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antenna_nets nets over the antenna ratio"

# TIMING OF THE CHANGE
estimate_parasitics -global_routing
set changed_pins {}
foreach name [dict keys $names] {
  foreach iterm [$spare($name) getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
      lappend changed_pins [$iterm getInst]
    }
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    puts $report ""
    puts $report "$corner corner, worst $delay path through the changed cells"
    set paths [find_timing_paths -through [get_cells [lmap inst [lsort -unique $changed_pins] {$inst getName}]] \
      -path_delay $delay -corner $corner -group_path_count 1]
    foreach path_end $paths {
      puts $report [format "slack %.3f ns to %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
close $report
puts [exec cat $report_dir/eco_$change_name.rpt]

if {$markers > 0} {
  error "eco: the router left $markers DRC markers"
}

# SAVE
write_db $build_dir/eco.odb
