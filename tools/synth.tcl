set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $::env(KIT_DIR)/kit.tcl

# LIBRARIES
# Cells first, since the first Liberty sets the units, then the SRAM views.
read_liberty -dont_use $kit_synthesis_dont_use [lindex $kit_libs_slow 0]
read_liberty {*}[lrange $kit_libs_slow 1 end]
read_lef $kit_tech_lef $kit_cell_lef {*}$kit_macro_lefs
if {[info exists ::env(GRADE_DIR)] && $::env(GRADE_DIR) ne "" && [file exists $::env(GRADE_DIR)/rc.tcl]} {
  set kit_rc $::env(GRADE_DIR)/rc.tcl
}
flow_source $kit_rc
set_thread_count $::env(THREADS)

# SOURCES
read_rtl -top $::env(DESIGN) -parameter NUM_ENGINES=$::env(NUM_ENGINES) {*}$argv

# RULES
# Registers keep their names, polarity and duplicates so that the sign-off RTL
# check and the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == $kit_clock_gate"]

# BUILD
synthesize -stages $build_dir/synth_stages
write_netlist $build_dir/synth.v

# REPORTS
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_memories > $report_dir/synth_memories.txt
report_self_check > $report_dir/synth_self_check.txt
write_register_record $build_dir/synth_registers.tsv
