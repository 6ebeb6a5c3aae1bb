# Base revision of the engine, flat in ASAP7.
include = ["signoff/jamesonite.limits.toml", "signoff/jamesonite.common.toml", "signoff/jamesonite.modes.toml", "signoff/jamesonite.bumps.toml", "$layout_goals"]
design = "design.json"
patience = 4

[vars]
# The flow's output folder and the database that is judged; CI passes its
# own placed database (make ci)
flow = "build/flow"
stage = "6_final"
# Cell area and power of the routed layout; a placed database has no power
# figure, so CI passes signoff/placed.goals.toml
layout_goals = "signoff/jamesonite.goals.toml"

[files]
synth = "$flow/base/1_synth.v"
odb = "$flow/base/$stage.odb"
gds = "$flow/base/6_final.gds"

# The table ID field is read by the drop revision only.
[[allow]]
what = "unread_input"
names = ["tuple_data[96]", "tuple_data[97]", "tuple_data[98]", "tuple_data[99]", "tuple_data[100]", "tuple_data[101]", "tuple_data[102]", "tuple_data[103]"]
reason = "the table ID field is read by the drop revision only"
