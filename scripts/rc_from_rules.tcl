#!/usr/bin/env tclsh
# Usage: tclsh scripts/rc_from_rules.tcl [RULES]
# Prints set_layer_rc lines for Metal1 to Metal5 from the kit's OpenRCX rules.

set rules /opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {[info exists env(PDK_ROOT)]} {
  set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}
if {$argc > 0} {
  set rules [lindex $argv 0]
}

set channel [open $rules r]
set lines [split [read $channel] \n]
close $channel

# Tables by heading, such as "Metal 2 OVER 1 UNDER 3", each a list of {distance coupling fringe resistance}.
set heading ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+.*)?$} $line] && [regexp {\d$} $line]} {
    set heading $line
    set table($heading) {}
  } elseif {$heading ne "" && [regexp {^[-0-9.e]+( [-0-9.e]+){3}$} $line]} {
    lappend table($heading) $line
  } elseif {$line eq "END DIST"} {
    set heading ""
  }
}

proc at_distance {rows distance} {
  set previous {}
  foreach row $rows {
    lassign $row d
    if {$d >= $distance} {
      if {$previous eq ""} {
        return [lrange $row 1 end]
      }
      set d0 [lindex $previous 0]
      set share [expr {($distance - $d0) / ($d - $d0)}]
      set result {}
      foreach low [lrange $previous 1 end] high [lrange $row 1 end] {
        lappend result [expr {$low + $share * ($high - $low)}]
      }
      return $result
    }
    set previous $row
  }
  return [lrange $previous 1 end]
}

# A routed wire is taken to have a neighbour one free track away on each side
# and the layers below and above it in place, as at half track use.
set layers {
  1 Metal1 0.16 0.42
  2 Metal2 0.20 0.48
  3 Metal3 0.20 0.42
  4 Metal4 0.20 0.48
  5 Metal5 0.20 0.42
}
foreach {level name width pitch} $layers {
  set distance [expr {2 * $pitch - $width}]
  set below [expr {$level - 1}]
  set above [expr {$level + 1}]
  set candidates [list "Metal $level OVER $below UNDER $above" "Metal $level UNDER $above" "Metal $level OVER $below"]
  foreach heading $candidates {
    if {[info exists table($heading)] && [llength $table($heading)] > 0} {
      break
    }
  }
  lassign [at_distance $table($heading) $distance] coupling fringe
  set capacitance [expr {2.0 * ($coupling + $fringe)}]
  set resistance [lindex [lindex $table(Metal $level RESOVER 0) 0] 3]
  puts [format "set_layer_rc -layer %-6s -resistance %.4e -capacitance %.4e   ;# %s at %.2f um" \
    $name $resistance $capacitance $heading $distance]
}
