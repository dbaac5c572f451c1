# COMPACT DERIVATIVE
# Read last by flow/settings.tcl. Release 1.1's function in a 1.4:1 outline
# of 80% of its die area; doc/compact.rst derives each figure below. The
# macro arrangement, channels, halos, corridor, grid, spare cells and scan of
# 1.1-base are kept as they are.

# FLOORPLAN
# 402 rows of 4,463 sites, 2,142.24 x 1,519.56 um, and a die of
# 2,162.40 x 1,542.24 um (3,334,941 um2).
set core_size {2142.24 1519.56}
set core_utilization 0.664           ;# cells and macros over this core, placed
set outline_goals {utilization 66.4 die_area 3338683}

# PINS
# Every edge keeps the order of release 1.1's slot, so that the chip's buses
# to the tap keep theirs. Below the line buffers the 78 records, ring, clock
# and test pins run up into the lowest bank's halo, which blocks only cells.
set slot_pin_order flow/slot/dpc_slot.txt
set west_pins_clearance 2.0

# FIFO COLUMN
# Port A's data wires run east from each FIFO channel's west mouth to pins
# spread along the whole macro. In the first layout, at 60 um, engine cells
# spilled into the upper channel among them and global routing overflowed
# Metal3 and Metal5 there (291 tracks). The channel is 70 um, the width that
# cured the same overflow at the line buffers' mouths in 1.1, and the mouth's
# soft blockage reaches 120 um into each FIFO channel, so the engines stay
# west of it and port B's read registers east of it (runs/19).
set fifo_channel 70.0
set fifo_mouth_inside 120.0
# Port B's read data of the upper pair run down the east gap to the stream
# stage. On this die three TopMetal1 straps fall in a 40 um gap, against two
# in 1.1, and their via stacks take about 36 of its 83 Metal2 tracks: global
# routing was one track over on four of its gcell edges. The gap is 60 um.
set fifo_east_gap 60.0

# GLOBAL PLACEMENT
# Cells fill 58% of the free sites after the placement repair (doc/compact.rst)
# and the target sits above that. The placer also spreads cells out of tiles
# that it finds crowded.
set place_density 0.63
set place_routability_driven 1

# RESET SYNCHRONIZERS
# Each reset port reaches its synchronizer's stages through a delay cell
# placed beside them, as in the 130 MHz grade: release 1.1's removal at the
# core reset synchronizer was +0.018 ns.
set reset_sync_inputs {
  core_rst_n u_core_rst_sync.stage*
  link_rst_n u_link_rst_sync.stage*
  ring_rst_n u_ring_rst_sync.stage*
}
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
# In the grade and the first layouts of the derivative, repairs after the
# tree resized the cells to buffers or removed them, and in the derivative
# left link_rst_n wired straight to a synchronizer stage. The cells and the
# nets on both sides are kept as placed.
set reset_sync_keep 1
