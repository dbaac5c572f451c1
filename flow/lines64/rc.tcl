# ROUTING LAYERS
# Nominal resistance (kohm/um) and capacitance (pF/um) of each layer, those
# of 1.1-base (flow/rc.tcl) and the low-power revision (flow/lp/rc.tcl).
# Synthesis prices its wires with them. The router only falls back on them
# when the extraction rules are switched off. They are repeated here because
# synthesis reads no file outside the folder of the one it sources.
set layer_rc {
  Metal1 6.875e-04 1.327e-04
  Metal2 6.306e-04 1.303e-04
  Metal3 6.932e-04 1.469e-04
  Metal4 6.145e-04 1.637e-04
  Metal5 4.524e-04 1.343e-04
}

# VIAS
set_layer_rc -via Via1 -resistance 2.0e-02
set_layer_rc -via Via2 -resistance 2.0e-02
set_layer_rc -via Via3 -resistance 2.0e-02
set_layer_rc -via Via4 -resistance 2.0e-02
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# CORNER FACTORS
# Sign-off scales every extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast. A session with one corner stands for the slow corner
# unless rc_corner names another (typ for the comparison with OpenRCX).
set rc_capacitance_factor {slow 1.12 typ 1.00 fast 0.88}
if {![info exists rc_corner]} {
  set rc_corner slow
}
set factor [dict get $rc_capacitance_factor $rc_corner]
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
foreach corner [sta::corners] {
  set name [$corner name]
  set factor [dict get $rc_capacitance_factor [expr {[dict exists $rc_capacitance_factor $name] ? $name : $rc_corner}]]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -signal -corner $name -layers {Metal2 Metal3}
  set_wire_rc -clock -corner $name -layers {Metal4 Metal5}
}

# EXTRACTION RULES
# The router's estimates follow the kit's OpenRCX rules from here on, over
# the global routes (or the placement before them). The rules must be read
# after every set_layer_rc -layer and set_wire_rc above: a later per-layer
# value switches the rules off again, and rules read before the values are
# never used.
#
# The estimate takes one set of rules for all corners of a session and
# ignores per-corner layer values, so each corner factor goes into a copy of
# the rules whose coupling and fringe capacitances are scaled by it,
# resistance unchanged. The session's rc_corner picks the copy. A stage that
# times slow and fast together switches to the fast copy for its hold repair
# and back to the slow one after it (use_estimate_rules), because with the
# slow copy alone the revision's hold repair saw data paths about 12% slower
# than extraction at the fast corner. Synthesis has no corners, cannot read
# rules, and stops before this.
proc use_estimate_rules {corner} {
  set factor [dict get $::rc_capacitance_factor $corner]
  set rules $::kit_rcx_rules
  if {$factor != 1.0} {
    set rules [file join $::build_dir rc_rules_$corner.rules]
    set input [open $::kit_rcx_rules]
    set text [read $input]
    close $input

    # Rows of a DIST table read distance, coupling, fringe and resistance
    # per um. RESOVER tables hold resistance alone and stay as they are.
    set scaled {}
    set table ""
    set in_table 0
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[string match "Metal *" $line]} {
        set table [lindex $words 2]
      } elseif {[string match "DIST count*" $line]} {
        set in_table 1
      } elseif {[string match "END DIST*" $line]} {
        set in_table 0
      } elseif {$in_table && $table ne "RESOVER" && [llength $words] == 4} {
        lassign $words distance coupling fringe resistance
        set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      }
      lappend scaled $line
    }

    # Written under a name of its own and then moved, so that stages which
    # run at once never read a file half written.
    set partial $rules.[pid]
    set output [open $partial w]
    puts -nonewline $output [join $scaled \n]
    close $output
    file rename -force $partial $rules
  }
  set_extraction_rules_file $rules
}

if {[llength [sta::corners]] > 0} {
  use_estimate_rules $rc_corner
}
