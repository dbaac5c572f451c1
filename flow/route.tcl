source flow/settings.tcl

read_db $build_dir/groute.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use

# DETAILED ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1
set markers 0
set handle [open $report_dir/route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
puts "route: $markers DRC markers left by the router"

# ANTENNAS
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $antenna_nets nets over the antenna ratio"

# LIMITS
# A configuration may repair slew and capacitance on the extracted routes,
# through the router's own repair in its hook.
if {$route_repair_hook ne ""} {
  source $route_repair_hook
  repair_routed_limits $route_repair_cap_margin
}

# FILL
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b) next to
# some cells.
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $build_dir/route.odb
