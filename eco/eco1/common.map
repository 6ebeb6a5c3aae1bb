# ECO 1 in spare cells: the challenge side, STATUS.dropped and metal revision 1,
# common to both revisions. Each revision's map sources it first and then
# defines tuple_kept (low when a tuple is dropped).
# Sources: =NAME and ~NAME are nets of the released layout with the function of
# the ECO RTL's net NAME or of its complement (scripts/eco_anchors.py), pin:PATH
# the net on a pin of the released layout, low and high the spare group's ties,
# and a bare name another gate of the map. A gate marked near takes the spare
# nearest to the cells that drive its inputs from the layout, and is chosen
# before the others (flow/metal_edit.tcl); the others sit at the centre of
# everything they join.

# STATUS.dropped is set one cycle after each drop: drop_seen registers this
# cycle's drops, and echo_pending a beat offered in TAKE_ECHO, which is dropped
# unless the state has moved on to TAKE_ALPHA in the next cycle. A spare flop
# has only QN, so each flop's name as a source is its register inverted (QN,
# also its scan link to the next flop).

# State decode from the state register's QN pins (bits 3 and 4, 1 and 2, 0 and
# 2). The gates that tap the state register sit by it (near), since its QN pins
# start the sequencer's critical paths: a tap wire to a farther group cost one
# of them 20 ps. state_low is an OAI22 with its second inputs low, a NAND2, so
# that the nearest group's two NAND2s and its OAI22 take the three.
gate state_high nand2 {A pin:u_sequencer.state[3]_reg/QN B pin:u_sequencer.state[4]_reg/QN} near
gate state_middle nand2 {A pin:u_sequencer.state[1]_reg/QN B pin:u_sequencer.state[2]_reg/QN} near
gate state_low oai22 {A1 pin:u_sequencer.state[0]_reg/QN A2 low B1 pin:u_sequencer.state[2]_reg/QN B2 low} near
# echo_waiting: state TAKE_ECHO (2) with a beat in the buffer (echo_beat below)
gate echo_waiting nor2 {A echo_beat B pin:u_sequencer.state[1]_reg/QN} near
# alpha_now: TAKE_ALPHA, bit 0 set with bits 3 and 4 clear. One cycle after a
# beat offered in TAKE_ECHO the state is TAKE_ECHO, TAKE_ALPHA or ABORT, and this
# tells them apart.
gate alpha_now nor2 {A pin:u_sequencer.state[0]_reg/QN B state_high} near

# Challenge beat flushed and counted (challenge_flushed): the buffer holds a
# beat, and the state is IDLE or SEND_START (bits 4 to 1 clear), or ABORT past
# its first cycle (source_own)
gate idle_or_start nor2 {A state_middle B state_high}
gate abort_counted nor2 {A ~u_sequencer.aborting B ~u_sequencer.source_own} near
gate flush_none aoi22 {A1 idle_or_start A2 =u_challenge.buffer.out_valid B1 abort_counted B2 =u_challenge.buffer.out_valid} near

# drop_seen: any drop in this cycle, out of reset (tuple_kept, low when a
# tuple is dropped, comes from the revision's map)
gate seen_next aoi22 {A1 tuple_kept A2 flush_none B1 ~logic_rst_n B2 high}
flop drop_seen {D seen_next} u_registers.drop_seen_reg

# echo_pending: echo_waiting out of reset
gate state_zeros nor2 {A state_low B state_high}
gate echo_beat nand2 {A state_zeros B =u_challenge.buffer.out_valid} near
gate pending_next ao22 {A1 echo_waiting A2 =logic_rst_n B1 low B2 low}
flop echo_pending {D pending_next} u_sequencer.echo_pending_reg

# Set: drop_seen, or echo_pending without TAKE_ALPHA
gate set_bit oai22 {A1 drop_seen A2 low B1 echo_pending B2 alpha_now}

# STATUS.dropped: set, else cleared by a STATUS write with bit 8, and cleared
# by reset
gate clear nor2 {A ~u_registers.status_write B pin:u_registers.command_wdata[8]_reg/QN}
gate kept nor2 {A status_dropped B clear}
gate dropped_next ao22 {A1 =logic_rst_n A2 set_bit B1 =logic_rst_n B2 kept}
flop status_dropped {D dropped_next} u_registers.status_dropped_reg

# STATUS read: address 2 and the bit, ANDed with perform_read in the last gate
# and ORed into the read data register's next value. perform_read comes late
# in the cycle, so it passes one gate; the address decode starts from the
# command register's QN pins, beside which its first gates sit (near). A first
# build that took perform_read into the decode's first gate missed setup at
# sign-off by 11.5 ps on the drop (run eco1-2). The flop's QN is the bit
# inverted, so the decode's last NOR2 takes it as it is.
gate address_high nand2 {A pin:u_registers.command_addr[7]_reg/QN B pin:u_registers.command_addr[6]_reg/QN} near
gate address_middle nand2 {A pin:u_registers.command_addr[5]_reg/QN B pin:u_registers.command_addr[4]_reg/QN} near
gate address_low nand2 {A pin:u_registers.command_addr[3]_reg/QN B pin:u_registers.command_addr[2]_reg/QN} near
gate address_one inv {A pin:u_registers.command_addr[1]_reg/QN} near
gate odd_n nand2 {A address_one B pin:u_registers.command_addr[0]_reg/QN}
gate upper_zero nor2 {A address_high B address_middle}
gate lower_two nor2 {A address_low B odd_n}
gate address_two_n nand2 {A upper_zero B lower_two}
gate dropped_read nor2 {A address_two_n B status_dropped}
gate read_bit ao22 {A1 =u_registers.perform_read A2 dropped_read B1 pin:cross_rdata[8]_reg/D B2 high}
move cross_rdata[8]_reg/D read_bit

# CAPABILITY bits 11:8 read 1: bit 8's loads move to the tie-high beside the field
retie u_registers.u_metal_revision.field[0].low.tie spare_revision_tiehi
