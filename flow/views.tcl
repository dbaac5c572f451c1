source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set corner_name [set kit_corner_$corner]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/final.odb
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}

# CONSTRAINTS
# The views are timed from the functional mode with the tree built. Inputs get
# an ideal slew in place of the modelled driver, which would else be counted
# into every arc of the model.
set ::clock_tree_built 1
read_sdc constraints/dpc_func.sdc
set_input_transition 0.0 [all_inputs]

# PARASITICS
extract_parasitics -ext_model_file $kit_rcx_rules
if {$corner eq "typ"} {
  write_spef $views_dir/$top_module.spef
  write_abstract_lef $views_dir/$top_module.lef
  write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells [lindex $kit_diode 0]] $views_dir/$top_module.v
}

# TIMING MODEL
write_timing_model -library_name ${top_module}_$corner_name $views_dir/${top_module}_$corner_name.lib
