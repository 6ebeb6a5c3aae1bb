# ECO 1 in spare cells: the challenge side, STATUS.dropped and metal revision 1,
# common to both revisions. Read by flow/metal_edit.tcl after the revision's own
# map, which defines tuple_kept (low when a tuple is dropped).
# Sources: =NAME and ~NAME are nets of the released layout with the function of
# the ECO RTL's net NAME or of its complement (scripts/eco_anchors.py), pin:PATH
# the net on a pin of the released layout, low and high the spare group's ties,
# and a bare name another gate of the map.

# Challenge beat flushed in drop mode (beat_flushed)
gate beat_flushed nor2 {A ~u_challenge.buffer.out_valid B =beat_valid}

# Not the first cycle of ABORT (!abort_flush)
gate aborting inv {A ~u_sequencer.aborting}
gate flush_counted nand2 {A aborting B ~u_sequencer.source_own}

# Waiting for ECHO (state 2) with a beat (echo_waiting)
gate state_low nand2 {A pin:u_sequencer.state[0]_reg/QN B pin:u_sequencer.state[2]_reg/QN}
gate state_high nand2 {A pin:u_sequencer.state[3]_reg/QN B pin:u_sequencer.state[4]_reg/QN}
gate state_zeros nor2 {A state_low B state_high}
gate echo_beat nand2 {A state_zeros B =beat_valid}
gate echo_waiting nor2 {A echo_beat B pin:u_sequencer.state[1]_reg/QN}

# Not taken as the ECHO (!echo_taken): in state 2 the state register's next
# value is TAKE_ALPHA (3) exactly when bit 0 is set and bit 4 clear, since
# ABORT (23) sets both and reset and staying clear both
gate next_not_abort inv {A pin:u_sequencer.state[4]_reg/D}
gate echo_not_taken nand2 {A pin:u_sequencer.state[0]_reg/D B next_not_abort}

# No challenge beat dropped, then any beat dropped (drop_event)
gate challenge_kept aoi22 {A1 beat_flushed A2 flush_counted B1 echo_waiting B2 echo_not_taken}
gate drop_event nand2 {A tuple_kept B challenge_kept}

# STATUS.dropped: set by a drop, else cleared by a STATUS write with bit 8,
# and cleared by reset. The flop's QN (its scan link) is the bit inverted.
gate clear nor2 {A ~u_registers.status_write B pin:u_registers.command_wdata[8]_reg/QN}
gate kept nor2 {A status_dropped B clear}
gate dropped_next ao22 {A1 =logic_rst_n A2 drop_event B1 =logic_rst_n B2 kept}
flop status_dropped {D dropped_next}

# STATUS read: perform_read with address 2, and bit 8 ORed into the read
# data register's next value
gate address_high nand2 {A pin:u_registers.command_addr[7]_reg/QN B pin:u_registers.command_addr[6]_reg/QN}
gate address_middle nand2 {A pin:u_registers.command_addr[5]_reg/QN B pin:u_registers.command_addr[4]_reg/QN}
gate address_low nand2 {A pin:u_registers.command_addr[3]_reg/QN B pin:u_registers.command_addr[2]_reg/QN}
gate read_even nand2 {A pin:u_registers.command_addr[0]_reg/QN B =u_registers.perform_read}
gate upper_zero nor2 {A address_high B address_middle}
gate lower_zero nor2 {A address_low B read_even}
gate status_read_n nand2 {A upper_zero B lower_zero}
gate status_read nor2 {A status_read_n B pin:u_registers.command_addr[1]_reg/QN}
gate dropped inv {A status_dropped}
gate read_bit ao22 {A1 status_read A2 dropped B1 pin:cross_rdata[8]_reg/D B2 high}
move cross_rdata[8]_reg/D read_bit

# CAPABILITY bits 11:8 read 1: bit 8's loads move to the tie-high beside the field
retie u_registers.u_metal_revision.field[0].low.tie spare_revision_tiehi
