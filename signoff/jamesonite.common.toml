# Settings shared by both revisions of the engine and by both speed grades.

[[macro]]
name = "fakeram_256x128"

# The modes and their constraints are each grade's own:
# signoff/jamesonite.modes.toml (1.066 GHz) and signoff/jamesonite_1200.modes.toml.

# Scan is stitched on the placed database, so the RTL has the scan ports but no chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script"

# Crossings between clk and ring_clk

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, brought into each clock by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the core reset bypasses its synchronizer so that the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_req_reg", "u_registers.cross_ack_reg", "u_ring.ring_reset_reg"]
reason = "four-phase handshake of register accesses, and the ring reset seen by the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write_reg", "cross_addr[*]_reg", "cross_wdata[*]_reg"]
reason = "command held stable by the ring side while the request is high; taken after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata[*]_reg"]
reason = "read data held by the core while the acknowledge is high; taken after the synchronized acknowledge rises"

# Structure

[[allow]]
what = "constant_output"
names = ["proof_data[127]"]
reason = "proof beat kinds are 1 to 7, so the top bit of the kind field is always zero"

# Scan ports in functional mode: scan_en holds the chains still, so the
# ports only need the shift mode's share of the clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

