source flow/settings.tcl

set stage_db [setting_from_env STAGE_DB $build_dir/place.odb]
set stage_vcd [setting_from_env STAGE_VCD ""]
set vcd_scope [setting_from_env STAGE_VCD_SCOPE dpc_tb/dut]
set power_sdc [setting_from_env STAGE_SDC constraints/dpc_func.sdc]
set tree_built [setting_from_env STAGE_TREE 0]
set out_dir [setting_from_env STAGE_POWER_DIR $build_dir/stage_power]
file mkdir $out_dir

# READ AT THE TYPICAL CORNER
foreach lib $kit_libs_typ {
  read_liberty $lib
}
read_db $stage_db
read_sdc $power_sdc

# PORTS AGAINST THE STIMULUS
set handle [open $out_dir/ports.tsv w]
foreach port [get_ports *] {
  puts $handle "[get_full_name $port]\t[get_property $port direction]"
}
close $handle
exec python3 scripts/stage_power.py ports --vcd $stage_vcd --scope $vcd_scope --ports $out_dir/ports.tsv >@ stdout

# CLOCKS
# Ideal before the tree, propagated through its buffers and wires after it.
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}

# WIRES
# Every stage and configuration is priced with the same per-layer values at
# the nominal factor, so that a difference between two databases is their
# netlists' and placements' alone.
set rc_corner typ
source [setting_from_env STAGE_RC flow/rc.tcl]
estimate_parasitics -placement

# WORKLOAD
source tools/stage_power.tcl
stage_power_activity $stage_vcd $vcd_scope

# POWER
report_power -digits 6 > $out_dir/power.rpt
report_power -instances [get_cells *] -digits 6 > $out_dir/instances.rpt
set handle [open $out_dir/cells.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
