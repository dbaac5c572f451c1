source flow/settings.tcl

set layout [setting_from_env PICTURE_DEF $build_dir/place.def]
set picture [setting_from_env PICTURE_PNG doc/images/placement.png]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_def $layout

# VIEW
# Supply wires are hidden, because the straps would cover the cells at this
# scale.
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $value]
}

file mkdir [file dirname $picture]
save_image -width $picture_width {*}$options $picture
