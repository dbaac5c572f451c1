set repo [file normalize [file join [file dirname [info script]] ..]]
cd $repo

set kit_dir build/kit
if {[info exists env(KIT_DIR)]} {
  set kit_dir $env(KIT_DIR)
}
set pdk_root /opt/pdk
if {[info exists env(PDK_ROOT)]} {
  set pdk_root $env(PDK_ROOT)
}
set pdk [file join $pdk_root ihp-sg13g2]
set cells_ref $pdk/libs.ref/sg13g2_stdcell
set sram_ref $pdk/libs.ref/sg13g2_sram

# Corner names as the kit spells them. The SRAM fast view is characterized at
# -55 C, not -40 C like the cells, and is still the nearest match.
set corners {slow typ fast}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc fail {message} {
  puts stderr "setup: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Each list line is a cell name, then its reason; blank lines and comments are skipped.
proc read_list {path} {
  set entries {}
  set line_number 0
  foreach line [split [read_file $path] \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
      fail "$path:$line_number: [lindex $line 0] has no reason"
    }
    if {[dict exists $entries $name]} {
      fail "$path:$line_number: $name is listed twice"
    }
    dict set entries $name $reason
  }
  return $entries
}

# Cell bodies of a Liberty text, by name, as index ranges into the text.
proc liberty_cells {text} {
  set cells {}
  foreach {match name} [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text] {
    set first [lindex $match 1]
    set depth 1
    set index [expr {$first + 1}]
    set length [string length $text]
    while {$depth > 0 && $index < $length} {
      set next [string first "\}" $text $index]
      set open [string first "\{" $text $index]
      if {$open >= 0 && $open < $next} {
        incr depth
        set index [expr {$open + 1}]
      } else {
        incr depth -1
        set index [expr {$next + 1}]
      }
    }
    dict set cells [string range $text {*}$name] [list $first [expr {$index - 1}]]
  }
  return $cells
}

# KIT FILES
set tech_lef $cells_ref/lef/sg13g2_tech.lef
set cell_lef $cells_ref/lef/sg13g2_stdcell.lef
set cell_gds $cells_ref/gds/sg13g2_stdcell.gds
set cell_verilog $cells_ref/verilog/sg13g2_stdcell.v
foreach path [list $tech_lef $cell_lef $cell_gds $cell_verilog] {
  if {![file readable $path]} {
    fail "the kit has no $path"
  }
}

# A derivative with other memories gives its own list and kit folder.
set macro_list flow/lists/macros.txt
if {[info exists env(MACRO_LIST)] && $env(MACRO_LIST) ne ""} {
  set macro_list $env(MACRO_LIST)
}
set macros [read_list $macro_list]
set dont_use [read_list flow/lists/dont_use.txt]
set synthesis_dont_use [read_list flow/lists/synthesis_dont_use.txt]
set clock_cells [read_list flow/lists/clock_cells.txt]
set hold_buffers [read_list flow/lists/hold_buffers.txt]

foreach name [dict keys $dont_use] {
  foreach {list_name entries} [list synthesis_dont_use $synthesis_dont_use clock_cells $clock_cells hold_buffers $hold_buffers] {
    if {[dict exists $entries $name]} {
      fail "$name is both barred and listed in $list_name"
    }
  }
}
foreach name [dict keys $synthesis_dont_use] {
  if {[dict exists $clock_cells $name]} {
    fail "$name is both barred from synthesis and a clock cell"
  }
}

file mkdir $kit_dir/lib

# CELL LIBERTY
set cell_lef_text [read_file $cell_lef]
foreach corner $corners {
  set source $cells_ref/lib/sg13g2_stdcell_$cell_corner($corner).lib
  set text [read_file $source]
  set cells [liberty_cells $text]
  set library_cells($corner) [dict keys $cells]

  foreach entries [list $dont_use $synthesis_dont_use $clock_cells $hold_buffers] {
    foreach name [dict keys $entries] {
      if {![dict exists $cells $name]} {
        fail "$name is not in $source"
      }
      if {![regexp "\nMACRO $name\\s" $cell_lef_text]} {
        fail "$name is not in $cell_lef"
      }
    }
  }

  # Insert from the end so that earlier ranges stay valid.
  set inserts {}
  foreach name [dict keys $dont_use] {
    lassign [dict get $cells $name] first last
    if {![regexp {dont_use\s*:\s*true} [string range $text $first $last]]} {
      lappend inserts $first
    }
  }
  foreach first [lsort -integer -decreasing $inserts] {
    set text [string replace $text $first $first "\{\n    dont_use : true;"]
  }
  set cell_lib($corner) $kit_dir/lib/[file tail $source]
  write_file $cell_lib($corner) $text
}

# Clock gates are told apart from buffers by their Liberty attribute.
set slow_text [read_file $cell_lib(slow)]
set slow_cells [liberty_cells $slow_text]
set clock_buffers {}
set clock_gates {}
foreach name [dict keys $clock_cells] {
  lassign [dict get $slow_cells $name] first last
  if {[regexp {clock_gating_integrated_cell} [string range $slow_text $first $last]]} {
    lappend clock_gates $name
  } else {
    lappend clock_buffers $name
  }
}
if {[llength $clock_gates] != 1} {
  fail "clock_cells.txt must name exactly one clock gate, not {$clock_gates}"
}

# Every plain flop needs a scan twin of the same footprint for the swap after the floorplan.
set scan_twins {}
foreach name $library_cells(slow) {
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $name -> base]} {
    set twin sg13g2_s$base
    if {$twin ni $library_cells(slow)} {
      fail "$name has no scan twin $twin"
    }
    if {![dict exists $dont_use $name]} {
      dict set scan_twins $name $twin
    }
  }
}

# MACRO VIEWS
set macro_lefs {}
set macro_gds {}
set macro_verilog {}
foreach macro [dict keys $macros] {
  foreach path [list $sram_ref/lef/$macro.lef $sram_ref/gds/$macro.gds $sram_ref/verilog/$macro.v] {
    if {![file readable $path]} {
      fail "the kit has no $path"
    }
  }
  lappend macro_lefs $sram_ref/lef/$macro.lef
  lappend macro_gds $sram_ref/gds/$macro.gds
  lappend macro_verilog $sram_ref/verilog/$macro.v
  foreach corner $corners {
    set source $sram_ref/lib/${macro}_$sram_corner($corner).lib
    set text [read_file $source]
    if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
      fail "$source does not use ns and pF like the cells"
    }
    file copy -force $source $kit_dir/lib/[file tail $source]
    lappend macro_lib($corner) $kit_dir/lib/[file tail $source]
  }
}

# KIT.TCL
set out {}
append out "set kit_pdk [list $pdk]\n"
append out "set kit_tech_lef [list $tech_lef]\n"
append out "set kit_cell_lef [list $cell_lef]\n"
append out "set kit_macro_lefs [list $macro_lefs]\n"
append out "set kit_cell_gds [list $cell_gds]\n"
append out "set kit_macro_gds [list $macro_gds]\n"
append out "set kit_cell_verilog [list $cell_verilog]\n"
append out "set kit_macro_verilog [list $macro_verilog]\n"
append out "set kit_macros [list [dict keys $macros]]\n"
append out "set kit_corners [list $corners]\n"
foreach corner $corners {
  append out "set kit_corner_$corner [list $cell_corner($corner)]\n"
  append out "set kit_libs_$corner [list [concat [list $cell_lib($corner)] $macro_lib($corner)]]\n"
}
append out "set kit_site CoreSite\n"
append out "set kit_dont_use [list [dict keys $dont_use]]\n"
append out "set kit_synthesis_dont_use [list [concat [dict keys $dont_use] [dict keys $synthesis_dont_use]]]\n"
append out "set kit_clock_cells [list $clock_buffers]\n"
append out "set kit_clock_root_buffer [list [lindex $clock_buffers 0]]\n"
append out "set kit_clock_gate [list [lindex $clock_gates 0]]\n"
append out "set kit_hold_buffers [list [dict keys $hold_buffers]]\n"
append out "set kit_scan_twins [list $scan_twins]\n"
append out "set kit_lockup_latch sg13g2_dllrq_1\n"
append out "set kit_tie_high {sg13g2_tiehi L_HI}\n"
append out "set kit_tie_low {sg13g2_tielo L_LO}\n"
append out "set kit_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}\n"
append out "set kit_decap_cells {sg13g2_decap_8 sg13g2_decap_4}\n"
append out "set kit_diode {sg13g2_antennanp A}\n"
append out "set kit_rcx_rules [list $pdk/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]\n"
append out "set kit_rc flow/rc.tcl\n"
append out "set kit_tracks flow/tracks.tcl\n"
write_file $kit_dir/kit.tcl $out

puts "setup: [llength [dict keys $dont_use]] cells barred, [llength [dict keys $synthesis_dont_use]] more in synthesis,\
  clock buffers {$clock_buffers}, clock gate [lindex $clock_gates 0], hold buffers {[dict keys $hold_buffers]}"
puts "setup: wrote $kit_dir/kit.tcl and [llength [glob $kit_dir/lib/*.lib]] Liberty files"
