# 1.2 GHz speed grade of the table-ID drop revision: the drop's function at a
# core clock of 0.833 ns, a full-layer implementation of its own in the same
# L outline, pins and pin order (held by the project's pin table check, since
# the grade is built without the base's layout).
include = ["signoff/jamesonite_drop_1200.limits.toml", "signoff/jamesonite.common.toml", "signoff/jamesonite_1200.modes.toml", "signoff/jamesonite.bumps.toml", "$layout_goals"]
design = "designs/jamesonite_drop_1200.json"
patience = 4

[vars]
# The flow's output folder and the database that is judged; CI passes its
# own placed database
flow = "build/flow"
stage = "6_final"
# Cell area and power of the routed layout; a placed database has no power
# figure, so CI passes signoff/placed.goals.toml
layout_goals = "signoff/jamesonite_drop_1200.goals.toml"

[files]
synth = "$flow/drop_1200/1_synth.v"
odb = "$flow/drop_1200/$stage.odb"
gds = "$flow/drop_1200/6_final.gds"
