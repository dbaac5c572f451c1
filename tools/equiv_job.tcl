lassign $argv netlist work_dir
set rtl_files [lrange $argv 2 end]
source $env(KIT_DIR)/kit.tcl

# eqcheck refuses a path through a link and inputs in its own folder.
file mkdir $work_dir/in
set work_dir [file normalize [file dirname [file normalize $work_dir/in]]]
set input_dir $work_dir/in
set stages_dir [file normalize $env(BUILD_DIR)/synth_stages]
set design $env(DESIGN)
set clocks {core_clk link_clk ring_clk}
set scan_outputs scan_out

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

# REFERENCE
set libraries {}
foreach library $kit_libs_slow {
  lappend libraries [file normalize $library]
}
set command [list gatesyn ref --top $design -G NUM_ENGINES=$env(NUM_ENGINES) --threads $env(THREADS) \
  -o $input_dir/ref.v --findings $input_dir/ref.findings --remove-port $scan_outputs]
foreach library $libraries {
  lappend command --lib $library
}
foreach file $rtl_files {
  lappend command [file normalize $file]
}
exec {*}$command >@ stdout 2>@ stderr

# NETLIST
# The scan outputs come off the netlist as well, since the chain ends are not
# in the RTL. scan_en is held at 0 by the job.
set channel [open $netlist r]
set text [read $channel]
close $channel
set header_pattern "(module\\s+$design\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp $header_pattern $text -> head ports tail]} {
  puts stderr "equiv: no module $design in $netlist"
  exit 1
}
set kept {}
foreach port [split $ports ,] {
  if {[string trim $port] ni $scan_outputs} {
    lappend kept $port
  }
}
regsub $header_pattern $text "\\1[join $kept ,]\\3" text
foreach port $scan_outputs {
  regsub -all "\\moutput(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text {wire\1} text
}
set channel [open $input_dir/net.v w]
puts -nonewline $channel $text
close $channel

# UNKNOWN VALUES
# Where the reference holds x (an index past an end, an undriven bit), synthesis
# was free to pick any value, so the job must take x as don't-care there.
set golden_x free
set channel [open $input_dir/ref.findings r]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "equiv: reference finding: $line"
    set golden_x dont_care
  }
}
close $channel

# JOB
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $channel {  - ['in/net.v', 'in/ref.v.boxes']}
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: [quoted [list $stages_dir]]"
puts $channel "threads: $env(THREADS)"
puts $channel "budget_wall_s: $env(EQUIV_WALL_S)"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
puts "equiv: wrote $work_dir/job.yaml"
