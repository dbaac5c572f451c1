source flow/settings.tcl

set layout_def [setting_from_env CHECK_DEF $build_dir/final.def]
set out [setting_from_env RC_SPEF $build_dir/checks/rc/openrcx.spef]

# READ
# OpenRCX runs in OpenROAD, which reads the layout as DEF.
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $layout_def

# EXTRACT
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
file mkdir [file dirname $out]
write_spef $out
puts "OpenRCX parasitics of $layout_def in $out"
