# Patch FIFO high-water mark as a metal-only change onto spare cells.
# Written from the changed RTL; equivalence judges the result.
#
#   gate NAME CELL PIN=SOURCE ...   a spare cell of that kind takes these inputs
#   flop NAME CLOCK PIN=SOURCE ...  a spare flop of that clock's tree
#   pin REGISTER/PIN SOURCE         an existing register's pin moves to SOURCE
#
# SOURCE is the output of a gate or flop above, q:REGISTER (its output),
# in:PORT (the net after the port's input buffer) or net:REGISTER/PIN (the
# net on that pin in the base layout).

# SLOTS IN USE
# in_use = reserved - read_view, with the borrow of each bit taken from the
# read count where the bits differ and passed on where they agree.
gate use_diff_0   sg13g2_xor2_1  A=q:u_fifo.reserved[0] B=q:u_fifo.read_view[0]
gate use_diff_1   sg13g2_xor2_1  A=q:u_fifo.reserved[1] B=q:u_fifo.read_view[1]
gate use_diff_2   sg13g2_xor2_1  A=q:u_fifo.reserved[2] B=q:u_fifo.read_view[2]
gate use_diff_3   sg13g2_xor2_1  A=q:u_fifo.reserved[3] B=q:u_fifo.read_view[3]
gate use_borrow_1 sg13g2_and2_1  A=use_diff_0 B=q:u_fifo.read_view[0]
gate use_borrow_2 sg13g2_mux2_1  S=use_diff_1 A0=use_borrow_1 A1=q:u_fifo.read_view[1]
gate use_borrow_3 sg13g2_mux2_1  S=use_diff_2 A0=use_borrow_2 A1=q:u_fifo.read_view[2]
gate in_use_1     sg13g2_xor2_1  A=use_diff_1 B=use_borrow_1
gate in_use_2     sg13g2_xor2_1  A=use_diff_2 B=use_borrow_2
gate in_use_3     sg13g2_xor2_1  A=use_diff_3 B=use_borrow_3

# ABOVE THE MARK
# in_use > mark is the borrow out of mark - in_use.
gate above_diff_0 sg13g2_xor2_1  A=mark_0 B=use_diff_0
gate above_diff_1 sg13g2_xor2_1  A=mark_1 B=in_use_1
gate above_diff_2 sg13g2_xor2_1  A=mark_2 B=in_use_2
gate above_diff_3 sg13g2_xor2_1  A=mark_3 B=in_use_3
gate above_1      sg13g2_and2_1  A=above_diff_0 B=use_diff_0
gate above_2      sg13g2_mux2_1  S=above_diff_1 A0=above_1 A1=in_use_1
gate above_3      sg13g2_mux2_1  S=above_diff_2 A0=above_2 A1=in_use_2
gate above        sg13g2_mux2_1  S=above_diff_3 A0=above_3 A1=in_use_3

# RUN STATE AND CONFIGURATION LOAD
# The FIFO's core side runs in state 1. The core loads a configuration when
# its synchronized toggle differs from the one it last saw, once settled.
gate not_drain    sg13g2_nor2_1  A=q:u_fifo.core_state[1] B=q:u_fifo.core_state[2]
gate running      sg13g2_and2_1  A=not_drain B=q:u_fifo.core_state[0]
gate toggled      sg13g2_xor2_1  A=q:u_ring_config.u_toggle_sync.stage[1] B=q:u_ring_config.toggle_seen
gate restart      sg13g2_and2_1  A=toggled B=q:u_ring_config.settle[5]

# MARK
gate hold_n       sg13g2_a21oi_1 A1=running A2=above B1=restart
gate start_0      sg13g2_and2_1  A=use_diff_0 B=running
gate start_1      sg13g2_and2_1  A=in_use_1 B=running
gate start_2      sg13g2_and2_1  A=in_use_2 B=running
gate start_3      sg13g2_and2_1  A=in_use_3 B=running
gate next_0       sg13g2_mux2_1  S=hold_n A0=start_0 A1=mark_0
gate next_1       sg13g2_mux2_1  S=hold_n A0=start_1 A1=mark_1
gate next_2       sg13g2_mux2_1  S=hold_n A0=start_2 A1=mark_2
gate next_3       sg13g2_mux2_1  S=hold_n A0=start_3 A1=mark_3
flop mark_0       core_clk       D=next_0 RESET_B=net:u_fifo.read_view[0]/RESET_B
flop mark_1       core_clk       D=next_1 RESET_B=net:u_fifo.read_view[0]/RESET_B
flop mark_2       core_clk       D=next_2 RESET_B=net:u_fifo.read_view[0]/RESET_B
flop mark_3       core_clk       D=next_3 RESET_B=net:u_fifo.read_view[0]/RESET_B

# SNAPSHOT COPY
# Loaded with the counters' snapshot, and like it not reset.
gate copy_n       sg13g2_nand2_1 A=q:u_counters.u_snap_req_sync.stage[1] B=q:u_counters.snap_settle[4]
gate copy         sg13g2_nor2_1  A=copy_n B=q:u_counters.snap_ack
gate snap_next_0  sg13g2_mux2_1  S=copy A0=snap_0 A1=mark_0
gate snap_next_1  sg13g2_mux2_1  S=copy A0=snap_1 A1=mark_1
gate snap_next_2  sg13g2_mux2_1  S=copy A0=snap_2 A1=mark_2
gate snap_next_3  sg13g2_mux2_1  S=copy A0=snap_3 A1=mark_3
flop snap_0       core_clk       D=snap_next_0
flop snap_1       core_clk       D=snap_next_1
flop snap_2       core_clk       D=snap_next_2
flop snap_3       core_clk       D=snap_next_3

# SEGMENT BITS 12:9
# The ring loads them with the rest of the snapshot: a request in flight,
# answered, not stale, and no shift or capture since or now.
gate idle_ring    sg13g2_nor2_1  A=in:ring_shift B=in:ring_capture
gate fresh        sg13g2_nor2_1  A=q:u_ring.snap_stale B=q:u_ring.shifted
gate quiet        sg13g2_and2_1  A=idle_ring B=fresh
gate answered     sg13g2_and2_1  A=q:u_ring.snap_state[1] B=q:u_ring.u_snap_ack_sync.stage[1]
gate load_n       sg13g2_nand2_1 A=quiet B=answered
gate load         sg13g2_nor2_1  A=load_n B=q:u_ring.snap_state[0]
gate segment_9    sg13g2_mux2_1  S=load A0=net:u_ring.segment[9]/D A1=snap_0
gate segment_10   sg13g2_mux2_1  S=load A0=net:u_ring.segment[10]/D A1=snap_1
gate segment_11   sg13g2_mux2_1  S=load A0=net:u_ring.segment[11]/D A1=snap_2
gate segment_12   sg13g2_mux2_1  S=load A0=net:u_ring.segment[12]/D A1=snap_3
pin u_ring.segment[9]/D  segment_9
pin u_ring.segment[10]/D segment_10
pin u_ring.segment[11]/D segment_11
pin u_ring.segment[12]/D segment_12
