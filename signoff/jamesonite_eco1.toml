# Base revision after ECO 1, a metal-only change of the released base.
include = ["signoff/jamesonite.limits.toml", "signoff/jamesonite.common.toml", "signoff/jamesonite.modes.toml", "signoff/jamesonite.bumps.toml", "$layout_goals"]
design = "designs/jamesonite_eco1.json"
patience = 4

[vars]
flow = "build/flow"
stage = "6_final"
layout_goals = "signoff/jamesonite.goals.toml"

[files]
synth = "$flow/base_eco1/1_synth.v"
odb = "$flow/base_eco1/$stage.odb"
gds = "$flow/base_eco1/6_final.gds"

# The table ID field is read by the drop revision only.
[[allow]]
what = "unread_input"
names = ["tuple_data[96]", "tuple_data[97]", "tuple_data[98]", "tuple_data[99]", "tuple_data[100]", "tuple_data[101]", "tuple_data[102]", "tuple_data[103]"]
reason = "the table ID field is read by the drop revision only"

# Frozen against the released base

[frozen]
start = "build/flow/base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 1 is made in metal and vias only, from spare cells already placed in the base layers, so that wafers held before metal take it"
