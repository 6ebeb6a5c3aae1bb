# Jamesonite-GKR sign-off limits, from the block implementation specification.
# Shared by both revisions (base and table-ID drop).
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the base revision's 50,000-cell estimate,
# since synthesis settings alone move the count by half. The sizing target
# itself (nearest 50,000 cells with MUL_LANES in 3..5) is measured by the project.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with each SRAM at its estimated
# full-activity power.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0

# Core clock: one sixth of the 6.4 Gb/s HBM3 pin rate.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# Register ring, asynchronous to the core clock.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Tuple stream: the NoC router sits across the tile.
[[timing.port]]
name = "tuple_*"
modes = ["func"]
input_ns = [0.0, 0.516]
output_ns = [0.0, 0.516]

# Transcript links: the abutting transcript hash neighbor.
[[timing.port]]
name = ["challenge_*", "proof_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Register ring.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift: 30% of the 10 ns shift clock on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Loads in every mode: the tuple stream's wire crosses the tile to the router.
[[timing.port]]
name = "tuple_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Segment throughput: at most 30,000 cycles at four multipliers, scaling as
# 120,000 / MUL_LANES. The workload prints FIGURE segment_cycles and FIGURE mul_lanes.
[[goal]]
figure = "segment_cycles_times_lanes"
value = "bench_segment_cycles * bench_mul_lanes"
max = 120000

# Outline, fixed at RTL freeze from the drop's scan netlist at 48% utilization:
# a 210.60 um square box less its northeast quarter. The figure is the box.
[[goal]]
figure = "die_area_um2"
max = 44352.4
