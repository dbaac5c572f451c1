# PATHS
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting_from_env BUILD_DIR build/dpc]
set kit_dir [setting_from_env KIT_DIR build/kit]
set report_dir $build_dir/reports
set flow_sdc [setting_from_env FLOW_SDC constraints/dpc_flow.sdc]
set netlist [setting_from_env NETLIST $build_dir/synth.v]
set top_module dpc
file mkdir $build_dir $report_dir

source $kit_dir/kit.tcl

# RUN
set threads [setting_from_env THREADS 4]
set_thread_count $threads

# FLOORPLAN
set core_utilization 0.52            ;# cells and macros over the core
set core_aspect 1.4                  ;# width over height
# The first synthesis at three engines gave 620,429 um2 of cells and
# 1,503,215 um2 of SRAM, which at 52% and 1.4:1 make this core. The outline
# is fixed from then on, so later netlists do not move the macros or pins.
set core_size {2390.4 1708.6}
set core_margin 10.0                 ;# die edge to core, rounded up to sites and rows
set site_name $kit_site

set lb_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lb_planes {test ref diff}        ;# north to south
# Columns of pairs: west edge from the core's in um, planes north to south,
# and top or bottom for a stack that hangs from the core's top edge or stands
# on its bottom edge.
set lb_columns [list [list 0.0 $lb_planes top]]
# Both banks' data pins share the channel. At 60 um global routing overflowed
# Metal3 at the east mouths, so the channel is 70 um.
set lb_channel 70.0
set lb_pair_gap 40.0

set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_channel 60.0
set fifo_pair_gap 200.0              ;# stream output stage between the pairs
set fifo_east_gap 40.0               ;# routing column between the FIFO macros and the east edge

set macro_halo 40.0
set mouth_depth 40.0                 ;# soft blockage at each channel's open mouth
set fifo_mouth_inside 0.0            ;# how far the FIFO channels' mouth blockage reaches into the channel

set corridor_x 1200.0
set corridor_width 80.0
set through_region_height 200.0      ;# each pass-through stage, a quarter of the height from its edge
set placement_regions {}             ;# {name pattern {x0 y0 x1 y1}}: cells held in a box (floorplan)

set pin_layers_hor {Metal3 Metal5}
set pin_layers_ver {Metal2 Metal4}
set pin_pitch_tracks 2
set slot_pins ""                     ;# a slot reference whose pins the layout takes, if any
set slot_pin_order ""                ;# a slot reference whose order along each edge the pins keep, if any
set west_pins_clearance 40.0         ;# records, ring, clock and test pins end this far below the lowest bank

# SCAN
set scan_twins $kit_scan_twins
set scan_enable_port scan_en
set scan_out_domain core_clk          ;# clock of the scan output budget
set scan_chains 8
set scan_balance 0.05
set lockup_latch $kit_lockup_latch
set scan_column_width 100.0          ;# chains are ordered in columns of this width

# SPARE CELLS
# A share of the logic cells is placed as spare groups for metal-only
# changes. The share and the weights are derived in doc/spare_cells.rst.
set spare_groups 34                  ;# 680 cells, 2.6% of the 26,561 logic cells
set spare_domain_groups 2            ;# at least this many groups with link_clk or ring_clk flops
set spare_tile 150.0                 ;# groups are shared out over square tiles of this size
set spare_flop sg13g2_sdfrbpq_1
set spare_column_weight 1.5          ;# logic between the line buffers and the FIFO macros
set spare_register_weight 4.0        ;# a register of the FIFO interface, the ring or a port
set spare_register_units {u_fifo u_axis_out u_counters u_ring u_ring_config}

# POWER GRID
set rail_width 0.44
set strap5_width 2.2
set strap5_pitch 37.8
set macro_strap5_width 2.2
set macro_strap5_pitch 22.68
set top1_width 6.0
set top1_pitch 75.6
set top1_offset 20.0

# SRAM CLOCK ADVANCE
# Each group of SRAM clock pins hangs on a tap this far ahead of the mean
# register leaf of its clock: min, aim and max in ns, slow corner. The advance
# lends a macro's read path its time and takes it from the macro's inputs.
set sram_advance(line_buffer_a) {0.30 0.45 0.60}
set sram_advance(fifo_a) {0.30 0.45 0.60}
set sram_advance(fifo_b) {0.30 0.45 0.60}

set sram_tap_trials 6                ;# taps tried for each SRAM clock pin, more in later rounds

proc sram_clock_group {master pin} {
  if {$master eq $::lb_master} {
    return line_buffer_a
  }
  if {$master eq $::fifo_master} {
    return [expr {$pin eq "A_CLK" ? "fifo_a" : "fifo_b"}]
  }
  error "sram_clock_group: no group for $master/$pin"
}

# CLOCK TREE
set cts_skew_bound 0.15              ;# ns, 1.7% of the core period
set cts_leaf_buffer ""               ;# cell driving the sink clusters, if not the tree builder's choice
set cts_cluster_diameter ""          ;# um, largest span of a sink cluster, if not the tree builder's
set cts_max_slew ""                  ;# ns, slew aim at register clock pins, if not the libraries'

# RESET SYNCHRONIZERS
# Reset ports whose synchronizer's first stages take the port through a delay
# cell placed beside them (port, instance pattern), and the cell.
set reset_sync_inputs {}
set reset_sync_delay_cell ""
set reset_sync_keep 0                ;# later repairs may not resize or remove the delay cells, nor buffer their nets

# PLANNED CLOCKS
# Latency of each clock's tree in ns, slow corner, for sessions on ideal
# clocks (flow/planned_clocks.tcl); empty leaves the clocks ideal. A gate's
# clock pin comes ahead of its registers by the gate's delay and that of one
# level a fanout of this many sinks.
set planned_clock_latency {}
set planned_gate_delay 0.20
set planned_level_delay 0.20
set planned_leaf_fanout 8

# GLOBAL PLACEMENT
set place_density 0.55
set place_routability_driven 0     ;# cells in tiles that global routing finds crowded are inflated and spread
set routing_layers Metal2-Metal5

# ROUTING
set route_repair_hook ""             ;# script whose repair_routed_limits mends slew and capacitance after routing
set route_repair_cap_margin 0        ;# percent of each capacitance limit kept in hand there

# PLACEMENT
set derate_early 0.95
set derate_late 1.05
set picture_width 800

# GRADE
# A speed grade other than the 115 MHz one restates its figures in a folder
# of its own, read last.
set grade_dir [setting_from_env GRADE_DIR ""]
if {$grade_dir ne ""} {
  source $grade_dir/settings.tcl
}

# A layout with wire values of its own keeps them in its folder as rc.tcl,
# which synthesis reads too.
if {$grade_dir ne "" && [file exists $grade_dir/rc.tcl]} {
  set kit_rc $grade_dir/rc.tcl
}
