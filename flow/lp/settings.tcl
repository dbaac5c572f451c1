# LOW-POWER REVISION
# Read last by flow/settings.tcl. Release 1.1's outline, grid, spare cells
# and scan are kept; doc/power_plan.rst gives the reasons for the figures.

# PINS
# The revision drops into the slot of release 1.1, so it takes each pin from
# the slot's reference, written from the released layout of 1.1.
set slot_pins flow/slot/dpc_slot.txt

# RESET SYNCHRONIZERS
# Each reset port reaches its synchronizer's stages through a delay cell
# placed beside them, kept from later repairs, as in the compact derivative:
# release 1.1's removal at the core reset synchronizer was +0.018 ns.
set reset_sync_inputs {
  core_rst_n u_core_rst_sync.stage*
  link_rst_n u_link_rst_sync.stage*
  ring_rst_n u_ring_rst_sync.stage*
}
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
set reset_sync_keep 1

# CLOCK TREE
# The leaves drive at most eight sinks each. In 1.1-base they are buf_8
# cells, 1,319 of them drawing 5.7 mW of the tree's 9.3 mW. With buf_4
# leaves the tree at the clock-tree stage drew 6.2 mW against 7.4 mW, with
# 133 ps of skew against the 150 ps bound (runs/20). buf_4 is not in the
# kit's clock list, so it serves the leaves only.
set cts_leaf_buffer sg13g2_buf_4

# PLANNED CLOCKS
# Placement times the port budgets and the clock gates' enables as the tree
# will. The latencies are the mean register leaf of each clock on the
# revision's first tree (runs/20): without them the scan enable's paths into
# link_clk registers lost 2.3 ns from placement to extraction, the budget
# counting from a leaf 1.8 ns down the tree.
set planned_clock_latency {core_clk 1.70 link_clk 0.84 ring_clk 1.24}

# ROUTED LIMITS
# The first recorded layout failed sign-off's capacitance limit on one net:
# the inverter driving plane bus bit 143 to the three engines, 1.2 mm away,
# forecast at 220 fF from the global routes and extracted at 323 fF against
# 300 fF. Limits are repaired on the extracted routes, with 5% in hand.
set route_repair_hook tools/route_repair.tcl
set route_repair_cap_margin 5
