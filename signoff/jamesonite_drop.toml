# Table-ID drop revision, built in the base's frozen floorplan.
include = ["signoff/jamesonite.limits.toml", "signoff/jamesonite.common.toml", "signoff/jamesonite.modes.toml", "signoff/jamesonite.bumps.toml", "$layout_goals"]
design = "designs/jamesonite_drop.json"
patience = 4

[vars]
# The flow's output folder and the database that is judged; CI passes its
# own placed database (make ci)
flow = "build/flow"
stage = "6_final"
# Cell area and power of the routed layout; a placed database has no power
# figure, so CI passes signoff/placed.goals.toml
layout_goals = "signoff/jamesonite_drop.goals.toml"

[files]
synth = "$flow/drop/1_synth.v"
odb = "$flow/drop/$stage.odb"
gds = "$flow/drop/6_final.gds"

# Frozen against the base

[frozen]
start = "build/flow/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop is placed in the base's frozen floorplan, so the tile and both neighbours take either revision unchanged"
