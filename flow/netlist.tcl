source flow/settings.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_db $::env(NETLIST_DB)

# Fill, decap and diodes carry no logic and are left out of the netlist.
write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells [lindex $kit_diode 0]] $::env(NETLIST_OUT)
