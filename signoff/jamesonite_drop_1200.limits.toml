# Jamesonite-GKR sign-off limits of the 1.2 GHz speed grade, from the block
# implementation specification: the table-ID drop revision closed at a core clock
# of 0.833 ns, in the same L outline and pin plan as the 1.066 GHz grade.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 50,000-cell estimate, as for the
# 1.066 GHz grade; the faster grade's growth is measured by the project.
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

# Core clock of the speed grade: 1.2 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Tuple stream: the NoC router sits across the tile. It keeps the 1.066 GHz
# grade's share of the period (55%).
[[timing.port]]
name = "tuple_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

# Transcript links: the abutting transcript hash neighbor, at the 1.066 GHz
# grade's share of the period (35%).
[[timing.port]]
name = ["challenge_*", "proof_*"]
modes = ["func"]
input_ns = [0.0, 0.293]
output_ns = [0.0, 0.293]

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

# Outline: the 1.066 GHz grade's L, so that either grade fits the same tile,
# a 210.60 um square box less its northeast quarter. The figure is the box.
[[goal]]
figure = "die_area_um2"
max = 44352.4
