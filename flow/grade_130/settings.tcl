# 130 MHZ GRADE
# Read last by flow/settings.tcl. Every setting of the flow that follows the
# core period is restated here with its reason; doc/grade_130.rst gives the
# figures behind each. The outline, grid, spare cells and scan of 1.1-base
# are kept as they are.

# PINS
# The grade drops into the slot of release 1.1, so it takes each pin from
# the slot's reference, written from the released layout of 1.1.
set slot_pins flow/slot/dpc_slot.txt

# SRAM CLOCK ADVANCE
# Line buffers: the read from A_CLK to bank_word binds the grade (+1.60 ns at
# 8.695 ns with a 0.35 to 0.49 ns advance, about +0.6 ns at 7.692 ns), and
# their inputs had over 5 ns to spare, so their advance rises by 0.15 ns.
set sram_advance(line_buffer_a) {0.45 0.60 0.75}
# FIFO port A: writes only, its A_DIN setup is about +1.3 ns at 7.692 ns
# before the loss under the Metal5 straps over the macros, and the same pins
# hold the block's worst hold. The window is held to 0.50 ns at most, so that
# the advance takes no more of that setup than it did in 1.1.
set sram_advance(fifo_a) {0.30 0.40 0.50}
# FIFO port B: link_clk keeps its 10 ns, and its read into u_axis_out had
# +1.77 ns, so its window stays that of 1.1.
set sram_advance(fifo_b) {0.30 0.45 0.60}

# CLOCK TREE
# The skew bound is 2% of the core period (1.7% at 115 MHz); the clock
# uncertainty of 3% holds it.
set cts_skew_bound 0.15

# RESET SYNCHRONIZERS
# Removal of core_rst_n at its synchronizer in scan shift was release 1.1's
# worst hold-type figure (+0.018 ns at the fast corner): the port's budget
# counts from the mean register leaf, the synchronizer sat on a leaf 0.067 ns
# later, and the margin rested on one repair buffer. Each reset port now
# reaches its synchronizer's stages through a delay cell placed beside them.
set reset_sync_inputs {
  core_rst_n u_core_rst_sync.stage*
  link_rst_n u_link_rst_sync.stage*
  ring_rst_n u_ring_rst_sync.stage*
}
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
# Laid out again with the errata, the grade's later repairs took the cell off
# core_rst_n (removal -0.024 ns in shift at the fast corner), so the cells
# are kept from them, as in the other layouts.
set reset_sync_keep 1

# PLANNED CLOCKS
# Placement times the clock gates' enables as the tree will. The latencies
# are the mean register leaf of each clock on the grade's first tree laid
# out with the errata: without them the lane gates' enables in the crop
# engines lost 2.224 ns from placement to extraction against the 1.80 ns
# band, 0.67 ns of it the gate's clock arriving ahead of the registers.
set planned_clock_latency {core_clk 1.75 link_clk 1.07 ring_clk 1.35}

# WIRES
# rc.tcl links to the revision's forecast from the kit's extraction rules
# (flow/lp/rc.tcl). With 1.1's values the same enables lost 1.095 ns from the
# tree stage to extraction against the 0.85 ns band, with planned clocks at
# placement.
