# PINS
# The released 1.1 is laid out anew in its own slot, so it takes each pin
# from the slot's reference, written from the ECO'd layout of release 1.1.
set slot_pins flow/slot/dpc_slot.txt

# RESET SYNCHRONIZERS
# Each reset port reaches its synchronizer's stages through a delay cell
# placed beside them and kept from later repairs, as in the revision: the
# ECO'd layout's removal at the core reset synchronizer was +0.018 ns.
set reset_sync_inputs {
  core_rst_n u_core_rst_sync.stage*
  link_rst_n u_link_rst_sync.stage*
  ring_rst_n u_ring_rst_sync.stage*
}
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
set reset_sync_keep 1
