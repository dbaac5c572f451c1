# 64-LINE DERIVATIVE
# Read last by flow/settings.tcl. Release 1.1's function with 64 lines per
# plane in 1024x64 banks, in a 1.4:1 outline of its own at 52%.
# doc/lines64_floorplan.rst derives each size below.

# FLOORPLAN
# 617,347 um2 of cells and 2,186,278 um2 of macros at 52% make 520 rows of
# 5,715 sites: a core of 2,743.20 x 1,965.60 um and a die of
# 2,763.36 x 1,988.28 um (5,494,412 um2).
set core_size {2743.20 1965.60}
set outline_goals {utilization 52.0 die_area 5558305}

# LINE BUFFERS
# Two pairs of 336.46 um banks with their channels and gap take 1,538 um, so
# the test and ref pairs hang from the top of the west column and the diff
# pair stands at the bottom of a second column, 40.16 um east of the first.
# Its channel's west mouth meets the diff pixels under the west column, and
# the engines sit above it, between the three channels' mouths.
set lb_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set lb_columns {
  {0.0 {test ref} top}
  {864.96 {diff} bottom}
}

# CORRIDOR
# East of the second column's halo (x = 1,659.20 um), and west of the FIFO
# column's halo (x = 1,987.52 um).
set corridor_x 1743.5

# PINS
# Every edge keeps the order of release 1.1's slot. The records, ring, clock
# and test pins sit below the diff pixels' window.
set slot_pin_order flow/slot/dpc_slot.txt
set west_pins_clearance 20.0

# RESET SYNCHRONIZERS
# As in the low-power revision: each reset port reaches its synchronizer's
# stages through a delay cell placed beside them, kept from later repairs.
set reset_sync_inputs {
  core_rst_n u_core_rst_sync.stage*
  link_rst_n u_link_rst_sync.stage*
  ring_rst_n u_ring_rst_sync.stage*
}
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
set reset_sync_keep 1

# CLOCK TREE
# The revision's buf_4 leaves, at most eight sinks each.
set cts_leaf_buffer sg13g2_buf_4

# PLANNED CLOCKS
# The mean register leaf of each clock, first from the revision's tree.
set planned_clock_latency {core_clk 2.06 link_clk 1.03 ring_clk 1.51}

# ROUTED LIMITS
# Slew and capacitance are repaired on the extracted routes with 5% in hand,
# as in the revision.
set route_repair_hook tools/route_repair.tcl
set route_repair_cap_margin 5

# SRAM CLOCK TAPS
# On this die the FIFO's port A pins of the upper pair found their nearest
# taps at the edge of the window with six trials (0.605 ns against 0.60), so
# each pin tries twelve taps.
set sram_tap_trials 12

# LINE NUMBERS
# The shared line counter gathers every plane's attempts, and left to the
# placer it and the test writer's framing registers settled in the ref
# channel beside it. The channel then overflowed, the ref writer's port
# registers spread into the strip below the west column, and global routing
# ran one track over at two gcell edges of the channel. The counter's
# registers are held east of the channel's mouth, between the channels.
set placement_regions {
  line_numbers u_line_buffer.u_line_numbers.* {840.0 770.0 1040.0 910.0}
}
