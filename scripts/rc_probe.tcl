source flow/settings.tcl

set layout_db [setting_from_env CHECK_DB $build_dir/final.odb]
set out_dir [setting_from_env RC_DIR $build_dir/checks/rc]/probe

# READ
read_db $layout_db
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_sdc $flow_sdc
source $kit_rc
file mkdir $out_dir

# PROBES
# The estimate is linear in the layer values, so pricing one layer at a time
# at 1 ohm and 1 fF per um (and every via at 1 ohm) gives each net's weight
# on that layer. Zero is refused, so the others get a millionth of that.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}
set unit_r 1.0e-3
set unit_c 1.0e-3
set small 1.0e-9
foreach probe [concat $layers vias] {
  foreach layer $layers {
    set value [expr {$layer eq $probe ? 1.0 : $small}]
    set_layer_rc -layer $layer -resistance [expr {$value * $unit_r}] -capacitance [expr {$value * $unit_c}]
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance [expr {$probe eq "vias" ? $unit_r : $small * $unit_r}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/$probe.spef
}
puts "rc probes of $layout_db in $out_dir"
